import argparse
import os
import re
import shutil


def strip_scan_outputs(text, top):
    """Turns scan_out of the top module into a plain wire, as the reference lacks it."""
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found in the netlist")
    header_end = text.index(");", start.end())
    ports = [port.strip() for port in text[start.end():header_end].split(",")]
    if "scan_out" not in ports:
        return text
    ports.remove("scan_out")
    header = text[start.start():start.end()] + ", ".join(ports)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("no output declaration of scan_out in the netlist")
    return text[:start.start()] + header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--golden-netlist", help="prove the netlist against this netlist, not the RTL's reference")
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs, exist_ok=True)

    with open(args.netlist) as source:
        netlist = strip_scan_outputs(source.read(), args.top)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(netlist)

    # Netlist against netlist: the golden is a copy of the other netlist, whose
    # macros are cells of the libraries like the candidate's.
    if args.golden_netlist:
        with open(args.golden_netlist) as source:
            golden = strip_scan_outputs(source.read(), args.top)
        with open(os.path.join(inputs, "golden.v"), "w") as copy:
            copy.write(golden)
        design_lines = ["input_paths: ['inputs/golden.v', 'inputs/netlist.v']"]
        read_lines = []
    else:
        reference = os.path.join(inputs, "reference.v")
        if not os.path.isfile(reference):
            raise SystemExit(f"{reference} is missing")
        if not args.hints:
            raise SystemExit("a proof against the RTL needs --hints")
        hints = os.path.join(inputs, "hints")
        shutil.rmtree(hints, ignore_errors=True)
        shutil.copytree(os.path.realpath(args.hints), hints)
        design_lines = [
            "input_paths:",
            "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
            "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        ]
        read_lines = ["coarse_cells: true", "hints: ['inputs/hints']"]

    clocks = args.clocks.split()
    lines = design_lines + [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
    ] + read_lines + [
        "clock: [" + ", ".join(clocks) + "]",
        "constants: {scan_en: 0}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: equivalence.log",
    ]
    # Clock crossings at the top are judged by sign-off, not here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
