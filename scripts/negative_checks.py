import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def doctor(source, target, pattern, replacement, count=0):
    with open(source) as handle:
        text = handle.read()
    text, made = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if made == 0:
        raise SystemExit(f"nothing to change in {source} for {pattern}")
    with open(target, "w") as handle:
        handle.write(text)
    return made


def run(name, folder, makefile, target, settings, expect=None):
    """The check must fail; where EXPECT (report, pattern) is given, for the doctored fault,
    seen as a line of that report that matches the pattern."""
    command = ["make", "--no-print-directory", "-f", makefile, target, f"CHECKS={folder}"] + settings
    with open(os.path.join(folder, name + ".out"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, name + ".out")) as handle:
        evidence = [line.rstrip() for line in handle if "FAIL" in line or "unknown at" in line]
    seen = result.returncode != 0
    state = "failed, as it should" if seen else "PASSED ON A BAD INPUT"
    if seen and expect:
        report, pattern = expect
        try:
            with open(os.path.join(folder, report)) as handle:
                evidence = [line.rstrip() for line in handle if re.search(pattern, line)]
        except OSError:
            evidence = []
        if not evidence:
            seen = False
            state = f"failed, but {report} shows no line of the doctored fault ({pattern})"
    print(f"{name}: {target} {state}")
    for line in evidence[:8]:
        print(f"    {line}")
    return seen


def control(name, folder, makefile, target, settings):
    """A good input beside a doctored one: the check must pass on it."""
    command = ["make", "--no-print-directory", "-f", makefile, target, f"CHECKS={folder}"] + settings
    with open(os.path.join(folder, name + ".out"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    print(f"{name}: {target} {'passed on the good input, as it should' if result.returncode == 0 else 'FAILED ON A GOOD INPUT'}")
    return result.returncode == 0


# ACCEPT GATE
# Gate cells of the lane by their flat names, and the connection of one of
# their inputs to the bare accept net of the position (in the synthesized
# netlist every enable is; in the routed one some are buffered).
GATE_ON_ACCEPT = r"(\\g_position\[(\d+)\]\.u_phase2\.[\w.]*gate\._\d+_\s*\([^;]*?\.[AB]\()\\g_position\[\2\]\.u_phase1\.accept_q \)"


def register_qn(text, position, register):
    match = re.search(r"\\g_position\[" + str(position) + r"\]\.u_phase1\." + re.escape(register)
                      + r"\$\S*\s*\([^;]*?\.QN\(([^)]+)\)", text)
    if not match:
        raise SystemExit(f"no register g_position[{position}].u_phase1.{register} with a QN output")
    return match.group(1).strip()


def add_cells(text, wires, cells):
    """Wires after the module's port list, cells before its end."""
    header = text.index(");", text.index("module")) + 2
    declarations = "".join(f"\n  wire {wire};" for wire in wires)
    body = text[:header] + declarations + text[header:]
    head, _, tail = body.rpartition("endmodule")
    return head + "\n".join(cells) + "\nendmodule" + tail


def between_register_and_loads(text, position, register, make_cells):
    """The register's QN moves to a new net, and MAKE_CELLS(new net, old net) drives its old net."""
    old = register_qn(text, position, register)
    moved = f"negative_qn_{position}"
    pattern = re.compile(r"(\\g_position\[" + str(position) + r"\]\.u_phase1\." + re.escape(register)
                         + r"\$\S*\s*\([^;]*?\.QN\()" + re.escape(old) + r"\)")
    text, count = pattern.subn(lambda match: match.group(1) + moved + ")", text, count=1)
    if count != 1:
        raise SystemExit(f"cannot move the QN of g_position[{position}].u_phase1.{register}")
    wires, cells = make_cells(moved, old)
    return add_cells(text, [moved] + wires, cells)


def eco_decode(source, target, wrong_position=None):
    """ECO 1's decode in front of every position's gate enables, between accept_q's QN and its
    loads: !enable = !(accept && !(state == 3 && !w[7])), from NOR3, NOR2 and inverters. In
    WRONG_POSITION w[7] enters with the wrong polarity."""
    with open(source) as handle:
        text = handle.read()
    for position in range(16):
        state1 = register_qn(text, position, "state_out[1]")
        state0 = register_qn(text, position, "state_out[0]")
        w7_n = register_qn(text, position, "fraction_out[7]")

        def make_cells(accept_n, enable_n, position=position, state1=state1, state0=state0, w7_n=w7_n):
            stem = f"negative_eco_{position}"
            w7 = w7_n if position == wrong_position else f"{stem}_w7"
            return [f"{stem}_w7", f"{stem}_refuse", f"{stem}_enable"], [
                f"  INVx1_ASAP7_75t_R {stem}_w7 (.A({w7_n}), .Y({stem}_w7));",
                f"  NOR3xp33_ASAP7_75t_R {stem}_refuse (.A({state1}), .B({state0}), .C({w7}), .Y({stem}_refuse));",
                f"  NOR2xp33_ASAP7_75t_R {stem}_enable (.A({accept_n}), .B({stem}_refuse), .Y({stem}_enable));",
                f"  INVx1_ASAP7_75t_R {stem}_enable_n (.A({stem}_enable), .Y({enable_n}));",
            ]
        text = between_register_and_loads(text, position, "accept_q", make_cells)
    with open(target, "w") as handle:
        handle.write(text)


def slow_enable(source, target, position, stages):
    """A chain of STAGES small inverters between accept_q's QN and its loads, in one position."""
    with open(source) as handle:
        text = handle.read()

    def make_cells(start, end):
        nets = [start] + [f"negative_chain_{stage}" for stage in range(1, stages)] + [end]
        cells = [f"  INVxp33_ASAP7_75t_R negative_chain_inv_{stage} (.A({nets[stage]}), .Y({nets[stage + 1]}));"
                 for stage in range(stages)]
        return nets[1:-1], cells
    with open(target, "w") as handle:
        handle.write(between_register_and_loads(text, position, "accept_q", make_cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--build", default="build")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--checks", help="the checks' folder whose parasitics and library copies serve (BUILD/checks)")
    parser.add_argument("--only", nargs="+", help="run only these doctored inputs, by name")
    arguments = parser.parse_args()
    checks = arguments.checks or os.path.join(arguments.build, "checks")
    folder = os.path.join(checks, "negative")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    # Parasitics and library copies of the real run serve here too.
    for shared in ("parasitics", "liberty", "cells"):
        if os.path.isdir(os.path.join(checks, shared)):
            os.symlink(os.path.abspath(os.path.join(checks, shared)), os.path.join(folder, shared))
    common = [f"TOOL_THREADS={arguments.threads}", f"BUILD={arguments.build}"]

    # The build's netlists are doctored unless only cases on doctored RTL run,
    # so that those run before any layout
    rtl_cases = ("four_state", "first_read", "lane_parity", "gate_status", "gate_memory_reset", "lane_busy",
                 "ring_lone_byte")
    netlists_needed = not arguments.only or any(name not in rtl_cases for name in arguments.only)

    # DOCTORED CONSTRAINTS
    sdc = os.path.join(folder, "sdc")
    os.makedirs(sdc)
    for path in glob.glob("constraints/*.sdc"):
        shutil.copy(path, sdc)
    top = os.path.join(sdc, "dce.func.sdc")
    doctor(top, top, r"set core_period 943", "set core_period 600")
    with open(top, "a") as handle:
        handle.write("set_clock_latency -source 300 [get_clocks core_clk]\n")
    lane = os.path.join(sdc, "dce_lane.func.sdc")
    with open(lane, "a") as handle:
        handle.write("set_max_transition -clock_path 5 [get_clocks core_clk]\n")
    doctored_sdc = common + [f"CHECKS_SDC_DIR={sdc}"]

    # DOCTORED NETLISTS
    if netlists_needed:
        lane_netlist = os.path.join(arguments.build, "dce_lane", "final.v")
        slvt = os.path.join(folder, "dce_lane_slvt.v")
        doctor(lane_netlist, slvt, r"_ASAP7_75t_R\b", "_ASAP7_75t_SL")
        cut = os.path.join(folder, "dce_lane_cut_chain.v")
        doctor(lane_netlist, cut, r"(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SI\()[^)]*\)", r"\g<1>_cut_)", count=1)
        held = os.path.join(folder, "dce_lane_held_flop.v")
        doctor(lane_netlist, held, r"(SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\()[^)]*\)", r"\g<1>1'b0)", count=1)

    # DOCTORED RTL
    with open("designs/dce.json") as handle:
        files = json.load(handle)["files"]
    registers = os.path.join(folder, "dce_regs.sv")
    doctor("rtl/dce_regs.sv", registers, r"^(\s*)enable_q <= 1'b0;", r"\1enable_q <= enable_q;")
    rtl = " ".join(registers if path == "rtl/dce_regs.sv" else path for path in files)
    residual = os.path.join(folder, "dce_lane_residual.sv")
    doctor("rtl/dce_lane_residual.sv", residual, r"assign read_enable = read_slot && !read_first;", "assign read_enable = read_slot;")
    first_read_rtl = " ".join(residual if path == "rtl/dce_lane_residual.sv" else path for path in files)
    staging = os.path.join(folder, "dce_x_staging.sv")
    doctor("rtl/dce_x_staging.sv", staging, r"^(\s*)parity_2 <= read_parity;", r"\1parity_2 <= !read_parity;")
    parity_rtl = " ".join(staging if path == "rtl/dce_x_staging.sv" else path for path in files)
    # The lanes' gate without the status access terms, and the register files'
    # gate without the reset term
    gate_registers = os.path.join(folder, "dce_regs_gate.sv")
    doctor("rtl/dce_regs.sv", gate_registers, r"(assign lane_gate_enable = .*?) \|\| status_start_q \|\| status_active_q;", r"\1;")
    status_gate_rtl = " ".join(gate_registers if path == "rtl/dce_regs.sv" else path for path in files)
    gate_regfile = os.path.join(folder, "ram_regfile_gate.sv")
    doctor("rtl/ram_regfile.sv", gate_regfile, r"(\.enable\s*\(ren \| wen) \| ~rst_n\)", r"\1)")
    memory_reset_rtl = " ".join(gate_regfile if path == "rtl/ram_regfile.sv" else path for path in files)
    gates = "clock-gates.rpt"
    busy_dropped = os.path.join(folder, "dce_lane_dropped_busy.sv")
    doctor("rtl/dce_lane_dropped.sv", busy_dropped, r"valid_c4 \|\| valid_c5 \|\| valid_c6", "valid_c4 || valid_c5 || 1'b1", count=1)
    busy_rtl = " ".join(busy_dropped if path == "rtl/dce_lane_dropped.sv" else path for path in files)
    # A waiting response that leaves while a lone byte is still in the node
    lone_byte_node = os.path.join(folder, "dce_ring_node_lone_byte.sv")
    doctor("rtl/dce_ring_node.sv", lone_byte_node, r"line1_valid_q \|\| line2_valid_q", "line1_valid_q && line2_valid_q", count=1)
    lone_byte_rtl = " ".join(lone_byte_node if path == "rtl/dce_ring_node.sv" else path for path in files)

    # DOCTORED LANE NETLISTS: THE ACCEPT GATE
    if netlists_needed:
        # The structure in the synthesized and the routed netlist, base and ECO 1.
        lane_synth = os.path.join(arguments.build, "dce_lane", "synth.v")
        tied_synth = os.path.join(folder, "dce_lane_synth_gate_tied.v")
        doctor(lane_synth, tied_synth, GATE_ON_ACCEPT, r"\g<1>1'b0)", count=1)
        with open(lane_netlist) as handle:
            tie = re.search(r"TIEHIx\w+ \S+\s*\(\s*\.H\(([^)]+)\)", handle.read())
        if not tie:
            raise SystemExit(f"{lane_netlist} has no tie-high cell to take")
        tied = os.path.join(folder, "dce_lane_gate_tied.v")
        doctor(lane_netlist, tied, GATE_ON_ACCEPT, lambda match: match.group(1) + tie.group(1).strip() + ")", count=1)
        removed = os.path.join(folder, "dce_lane_gate_removed.v")
        doctor(lane_netlist, removed, r"^\s*AND2\w+ \\g_position\[3\]\.u_phase2\.u_own_gate\._\d+_\s*\([^;]*\);\n", "", count=1)
        with open(lane_netlist) as handle:
            bare = re.search(GATE_ON_ACCEPT, handle.read())
        if not bare:
            raise SystemExit(f"{lane_netlist} has no gate cell on a bare accept net")
        with open(lane_netlist) as handle:
            accept_qn = register_qn(handle.read(), int(bare.group(2)), "accept_q")
        inverted = os.path.join(folder, "dce_lane_gate_inverted.v")
        doctor(lane_netlist, inverted, GATE_ON_ACCEPT, lambda match: match.group(1) + accept_qn + ")", count=1)
        eco_good = os.path.join(folder, "dce_lane_synth_eco1.v")
        eco_decode(lane_synth, eco_good)
        eco_wrong = os.path.join(folder, "dce_lane_synth_eco1_wrong_w7.v")
        eco_decode(lane_synth, eco_wrong, wrong_position=3)
        # The setup reserve: 4 small inverters more on the enable of position 5, which
        # leave it less than the reserve (the plain setup check still meets there).
        slow = os.path.join(folder, "dce_lane_slow_enable.v")
        slow_enable(lane_netlist, slow, 5, 4)

    gate = "accept-gate.rpt"
    gate_eco = "accept-gate-eco.rpt"
    reserve = r"accept_enable\S*setup_wns_ps .*FAIL"

    negatives = [
        ("flat_timing", lambda: run("flat_timing", folder, arguments.makefile, "check-flat-timing", doctored_sdc)),
        ("clock_tree", lambda: run("clock_tree", folder, arguments.makefile, "check-clock-tree", doctored_sdc)),
        ("slvt", lambda: run("slvt", folder, arguments.makefile, "check-slvt", common + [f"CHECKS_NETLIST_dce_lane={slvt}"])),
        ("scan_cut", lambda: run("scan_cut", folder, arguments.makefile, "check-scan-shift", common + [f"CHECKS_NETLIST_dce_lane={cut}"])),
        ("scan_held", lambda: run("scan_held", folder, arguments.makefile, "check-scan-shift", common + [f"CHECKS_NETLIST_dce_lane={held}"])),
        ("four_state", lambda: run("four_state", folder, arguments.makefile, "check-four-state", common + [f"CHECKS_RTL={rtl}"])),
        ("first_read", lambda: run("first_read", folder, arguments.makefile, "check-memory-use", common + [f"CHECKS_RTL={first_read_rtl}"])),
        ("lane_parity", lambda: run("lane_parity", folder, arguments.makefile, "check-memory-use", common + [f"CHECKS_RTL={parity_rtl}"])),
        ("clock_slew", lambda: run("clock_slew", folder, arguments.makefile, "check-clock-slew", doctored_sdc)),
        ("gate_status", lambda: run("gate_status", folder, arguments.makefile, "check-clock-gates",
                                    common + [f"CHECKS_RTL={status_gate_rtl}"],
                                    (gates, r"FAIL  idle_wake .*lane \d's gate held back an edge .*a status access 1"))),
        ("gate_memory_reset", lambda: run("gate_memory_reset", folder, arguments.makefile, "check-clock-gates",
                                          common + [f"CHECKS_RTL={memory_reset_rtl}"],
                                          (gates, r"FAIL  idle_wake .*u_bank\.u_clock_gate held back an edge in its partition's reset"))),
        ("lane_busy", lambda: run("lane_busy", folder, arguments.makefile, "check-idle-reset",
                                  common + [f"CHECKS_RTL={busy_rtl}"], ("idle-reset.rpt", r"FAIL  idle .*register 03"))),
        ("ring_lone_byte", lambda: run("ring_lone_byte", folder, arguments.makefile, "check-ring-frames",
                                       common + [f"CHECKS_RTL={lone_byte_rtl}"], ("ring-frames.rpt", r"response to the request at cycle \d+ leaves at cycle \d+ with a byte at ring_in"))),
        ("gate_tied_synth", lambda: run("gate_tied_synth", folder, arguments.makefile, "check-accept-gate",
                                        common + [f"CHECKS_SYNTH_dce_lane={tied_synth}"], (gate, r"is tied to 0"))),
        ("gate_tied", lambda: run("gate_tied", folder, arguments.makefile, "check-accept-gate",
                                  common + [f"CHECKS_NETLIST_dce_lane={tied}"], (gate, r"is tied to 1"))),
        ("gate_removed", lambda: run("gate_removed", folder, arguments.makefile, "check-accept-gate",
                                     common + [f"CHECKS_NETLIST_dce_lane={removed}"], (gate, r"own gate: 9 cells, expected 10"))),
        ("gate_inverted", lambda: run("gate_inverted", folder, arguments.makefile, "check-accept-gate",
                                      common + [f"CHECKS_NETLIST_dce_lane={inverted}"], (gate, r"complement of the stored accept value"))),
        ("eco_not_applied", lambda: run("eco_not_applied", folder, arguments.makefile, "check-accept-gate-eco",
                                        common, (gate_eco, r"lacks state_out\[1\], state_out\[0\], fraction_out\[7\]"))),
        ("eco_decode", lambda: control("eco_decode", folder, arguments.makefile, "check-accept-gate-eco",
                                       common + [f"CHECKS_SYNTH_dce_lane={eco_good}", f"CHECKS_NETLIST_dce_lane={eco_good}"])),
        ("eco_wrong_w7", lambda: run("eco_wrong_w7", folder, arguments.makefile, "check-accept-gate-eco",
                                     common + [f"CHECKS_SYNTH_dce_lane={eco_wrong}", f"CHECKS_NETLIST_dce_lane={eco_wrong}"],
                                     (gate_eco, r"g_position\[3\].*differs from accept && \(state != 3 \|\| w\[7\]\)"))),
        ("reserve", lambda: run("reserve", folder, arguments.makefile, "check-flat-timing",
                                common + [f"CHECKS_NETLIST_dce_lane={slow}"], ("accept-enable-setup.rpt", reserve))),
        ("reserve_crosstalk", lambda: run("reserve_crosstalk", folder, arguments.makefile, "check-crosstalk",
                                          common + [f"CHECKS_NETLIST_dce_lane={slow}"], ("crosstalk-windows-accept-enable.rpt", reserve))),
    ]
    names = [name for name, _ in negatives]
    unknown = [name for name in arguments.only or [] if name not in names]
    if unknown:
        raise SystemExit(f"no doctored input named {', '.join(unknown)}; they are {', '.join(names)}")
    passed = [check() for name, check in negatives if not arguments.only or name in arguments.only]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
