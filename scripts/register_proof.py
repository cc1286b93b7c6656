#!/usr/bin/env python3
"""Register-by-register proof of a routed netlist against a reference netlist.

Both netlists are read with the standard cells' Liberty functions; registers,
clock gates and macros stay boxes, whose pins become inputs and outputs
(Yosys: read_liberty, flatten, expose -evert). Registers pair by instance
name. The miter compares, for every paired register, the next state at its
D pin in both netlists, with each register's state as one shared input (a
QN output reads its complement), the ports and the box outputs of equal
names shared, and the tied inputs (--tie) held. It is combinational: clocks,
resets, scan and the boxes' inputs are not judged here.

Each compared register is proved in its own cone: first by a SAT sweep of
the whole miter (ABC &fraig), then each output left by reduced ordered BDDs
(ABC collapse, inputs ordered by bit index so that adders stay small), and
where the BDD cannot be built, by SAT without a conflict limit, each within
--timeout seconds. A register passes only when its cone is proved
unsatisfiable. A difference, a cone that stays undecided, a register of the
reference missing from the netlist, a netlist register that pairs with none
and matches no --unpaired pattern, or a tool that fails, fails the proof.

    python3 scripts/register_proof.py --top dce_lane --reference synth.v \\
      --netlist final.v --lib A.lib .. --box-lib SEQ.lib .. --tie scan_en=0 \\
      --unpaired 'spare_*' --out DIR --jobs 8

The summary goes to DIR/report.txt; the last line is 'register proof PASS'
or 'register proof FAIL'. Exit 0 on PASS, 1 otherwise.
"""
import argparse
import concurrent.futures
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
BIT_INDEX = re.compile(r"\[(\d+)\][^\[]*$")


class ProofError(Exception):
    pass


STOP = threading.Event()      # set once enough differences are found
LIVE = set()                  # processes running, to end them at a stop
LIVE_LOCK = threading.Lock()


def run(command, log, timeout):
    """Exit status of COMMAND with its output in LOG; None on a time-out or a stop."""
    if STOP.is_set():
        return None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        with LIVE_LOCK:
            LIVE.add(process)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = None
        with LIVE_LOCK:
            LIVE.discard(process)
    return None if STOP.is_set() else status


def stop_all():
    STOP.set()
    with LIVE_LOCK:
        for process in LIVE:
            process.kill()


def plain_liberty(path, folder):
    """Yosys reads plain Liberty; compressed views are unpacked into the work folder."""
    if not path.endswith(".gz"):
        return os.path.abspath(path)
    target = os.path.join(folder, os.path.basename(path)[:-3])
    if not os.path.exists(target):
        with gzip.open(path, "rb") as source, open(target, "wb") as copy:
            shutil.copyfileobj(source, copy)
    return target


def everted(side, netlist, top, libs, box_libs, drops, folder, timeout):
    """The netlist with its boxes turned into ports, as module SIDE in SIDE.v."""
    script = os.path.join(folder, f"{side}.ys")
    with open(script, "w") as handle:
        for lib in box_libs:
            handle.write(f"read_liberty -lib {lib}\n")
        for lib in libs:
            handle.write(f"read_liberty {lib}\n")
        handle.write(f"read_verilog {os.path.abspath(netlist)}\n")
        # Cells without function or connection, such as taps, go first; one
        # with a connection stops the proof.
        for master in drops:
            handle.write(f"select -set dropped {top}/t:{master}\n")
            handle.write("select -assert-none @dropped %x @dropped %d\n")
            handle.write("delete @dropped\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("flatten\n")
        # Every cell that is not a Yosys gate is a box: a register, a clock
        # gate or a macro, read from the box libraries.
        handle.write(f"expose -evert -sep __ {top}/c:* {top}/t:$_* %d {top}/t:$scopeinfo %d\n")
        handle.write(f"rename {top} {side}\n")
        handle.write(f"write_verilog -noattr {os.path.join(folder, side + '.v')}\n")
    status = run(["yosys", "-q", "-s", script, "-l", os.path.join(folder, f"{side}.log")],
                 os.path.join(folder, f"{side}.out"), timeout)
    if status != 0:
        raise ProofError(f"reading the {side} netlist failed ({os.path.join(folder, side + '.log')})")
    ports = {}
    with open(os.path.join(folder, f"{side}.v")) as handle:
        for line in handle:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name.lstrip("\\")] = (direction, width)
    if not ports:
        raise ProofError(f"no port read from {side}.v")
    return ports


def registers(ports):
    """Instance -> output pin name (Q or QN) of every box with a D pin and one output of those."""
    found = {}
    for name, (direction, _) in ports.items():
        if direction == "output" and name.endswith("__D"):
            instance = name[:-3]
            outputs = [pin for pin in ("Q", "QN") if f"{instance}__{pin}" in ports]
            if len(outputs) != 1:
                raise ProofError(f"register {instance} has {len(outputs)} of the outputs Q and QN")
            found[instance] = outputs[0]
    return found


def order_key(name):
    match = BIT_INDEX.search(name)
    return (int(match.group(1)) if match else -1, name)


def escaped(name):
    return "\\" + name + " "


def write_miter(path, reference, netlist, pairs, ties):
    """Module miter: one output bit for each pair, high where the next states differ."""
    shared = {}   # input name -> width, fed to both sides where they have it
    for ports in (reference, netlist):
        for name, (direction, width) in ports.items():
            if direction == "input" and not name.endswith(("__Q", "__QN")) and name not in ties:
                if shared.get(name, width) != width:
                    raise ProofError(f"input {name} differs in width between the netlists")
                shared[name] = width
    bits = []
    for name, width in shared.items():
        for bit in range(width):
            bits.append(name if width == 1 else f"{name}[{bit}]")
    lines = ["module miter ("]
    declarations = []
    # Inputs in order of bit index, so that the BDDs of sums stay small.
    for bit_name in sorted(list(pairs) + bits, key=order_key):
        declarations.append(f"  input {escaped('in.' + bit_name)}")
    declarations.append(f"  output [{len(pairs) - 1}:0] diff")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for side, ports in (("reference", reference), ("netlist", netlist)):
        lines.append(f"  wire [{len(pairs) - 1}:0] next_{side};")
        connections = []
        for name, (direction, width) in ports.items():
            if direction == "input":
                if name.endswith(("__Q", "__QN")):
                    instance, _, pin = name.rpartition("__")
                    if instance in pairs:
                        state = escaped("in." + instance)
                        connections.append(f".{escaped(name)}({'~' if pin == 'QN' else ''}{state})")
                    else:
                        connections.append(f".{escaped(name)}({width}'b0)")
                elif name in ties:
                    connections.append(f".{escaped(name)}({width}'b{ties[name] * width})")
                elif width == 1:
                    connections.append(f".{escaped(name)}({escaped('in.' + name)})")
                else:
                    bus = ", ".join(escaped(f"in.{name}[{bit}]") for bit in reversed(range(width)))
                    connections.append(f".{escaped(name)}({{{bus}}})")
            elif direction == "output" and name.endswith("__D") and name[:-3] in pairs:
                connections.append(f".{escaped(name)}(next_{side}[{pairs.index(name[:-3])}])")
        lines.append(f"  {side} u_{side} (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("  assign diff = next_reference ^ next_netlist;")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_outputs(path):
    """Output literals of a binary AIGER file."""
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        raise ProofError(f"{path} is not a binary AIGER file")
    latches, outputs = int(header[3]), int(header[4])
    if latches:
        raise ProofError(f"{path} has latches")
    position = end + 1
    literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        literals.append(int(data[position:end].split()[0]))
        position = end + 1
    return literals


BDD_SIZE = re.compile(r"\bbdd\s*=\s*(\d+)")


def prove_cone(index, swept, folder, timeout):
    """('proved' | 'differs' | 'undecided', engine) for output INDEX of the swept miter.

    Engines in turn: SAT with 20,000 conflicts, which finds most differences
    at once; BDDs with dynamic reordering (each of these two within a fifth of
    TIMEOUT seconds); BDDs kept in the miter's input order by bit index, which
    suits wide sums; and SAT without a practical conflict limit (each of the
    last two within TIMEOUT). A BDD with nodes is a function that is not constant, so the
    register's next states differ for some input; a constant BDD is told 0 or
    1 by SAT on its one node."""
    cone = f"&r {swept}; &cone -O {index}; &st"
    engines = [
        ("sat", f"{cone}; &sat -v -C 20000", timeout // 5),
        ("bdd reordered", f"{cone}; &put; strash; collapse; print_stats; strash; sat -v", timeout // 5),
        ("bdd by bit index", f"{cone}; &put; strash; collapse -r; print_stats; strash; sat -v", timeout),
        ("sat unlimited", f"{cone}; &sat -v -C 1000000000", timeout),
    ]
    for step, (engine, command, limit) in enumerate(engines):
        log = os.path.join(folder, "cones", f"{index}.{step}.log")
        status = run(["yosys-abc", "-c", command], log, limit)
        if status != 0:
            continue
        text = open(log).read()
        if engine.startswith("sat"):
            if re.search(r"Unsat calls\s+1\b", text):
                return "proved", engine
            if re.search(r"Sat\s+calls\s+1\b", text):
                return "differs", engine
            continue
        size = BDD_SIZE.search(text)
        if not size:
            continue          # the BDD was not built
        if int(size.group(1)) > 0:
            return "differs", engine
        if "UNSATISFIABLE" in text:
            return "proved", engine
        if re.search(r"(?<!UN)SATISFIABLE", text):
            return "differs", engine
    return "undecided", "every engine"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty whose cells are read by function")
    parser.add_argument("--box-lib", action="append", default=[], help="Liberty whose cells stay boxes")
    parser.add_argument("--tie", action="append", default=[], help="INPUT=0|1, held in both netlists")
    parser.add_argument("--unpaired", action="append", default=[], help="netlist registers that may pair with none")
    parser.add_argument("--drop", action="append", default=[], help="masters without function or connection, removed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--max-differences", type=int, default=16,
                        help="stop once this many registers are found to differ")
    args = parser.parse_args()

    folder = os.path.abspath(args.out)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "cones"))
    report = []

    def say(line):
        report.append(line)
        print(line, flush=True)

    verdict = "FAIL"
    try:
        if not args.lib or not args.box_lib:
            raise ProofError("no --lib or no --box-lib given")
        ties = {}
        for tie in args.tie:
            name, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise ProofError(f"--tie {tie} is not INPUT=0 or INPUT=1")
            ties[name] = value
        libs = [plain_liberty(lib, folder) for lib in args.lib]
        box_libs = [plain_liberty(lib, folder) for lib in args.box_lib]
        reference = everted("reference", args.reference, args.top, libs, box_libs, args.drop, folder, args.timeout)
        netlist = everted("netlist", args.netlist, args.top, libs, box_libs, args.drop, folder, args.timeout)
        for name in ties:
            if name not in reference and name not in netlist:
                raise ProofError(f"tied input {name} is in neither netlist")
        reference_registers = registers(reference)
        netlist_registers = registers(netlist)
        missing = sorted(set(reference_registers) - set(netlist_registers))
        if missing:
            raise ProofError(f"{len(missing)} registers of the reference are not in the netlist, such as {missing[0]}")
        extra = sorted(set(netlist_registers) - set(reference_registers))
        unlisted = [name for name in extra if not any(fnmatch.fnmatchcase(name, p) for p in args.unpaired)]
        if unlisted:
            raise ProofError(f"{len(unlisted)} registers of the netlist pair with none, such as {unlisted[0]}")
        pairs = sorted(reference_registers)
        say(f"registers: {len(pairs)} paired, {len(extra)} of the netlist unpaired by --unpaired")
        if not pairs:
            raise ProofError("no register to compare")

        miter = os.path.join(folder, "miter.v")
        write_miter(miter, reference, netlist, pairs, ties)
        aig = os.path.join(folder, "miter.aig")
        script = os.path.join(folder, "miter.ys")
        with open(script, "w") as handle:
            handle.write(f"read_verilog {os.path.join(folder, 'reference.v')} {os.path.join(folder, 'netlist.v')} {miter}\n")
            handle.write("hierarchy -check -top miter\nflatten\nopt_clean\naigmap\n")
            handle.write(f"write_aiger -map {os.path.join(folder, 'miter.map')} {aig}\n")
        if run(["yosys", "-q", "-s", script, "-l", os.path.join(folder, "miter.log")],
               os.path.join(folder, "miter.out"), args.timeout) != 0:
            raise ProofError("building the miter failed (miter.log)")
        if len(read_outputs(aig)) != len(pairs):
            raise ProofError("the miter has not one output for each register")

        swept = os.path.join(folder, "swept.aig")
        sweep = f"&r {aig}; &st; &fraig -x -C 1000; &w {swept}"
        if run(["yosys-abc", "-c", sweep], os.path.join(folder, "sweep.log"), args.timeout) != 0 or not os.path.exists(swept):
            raise ProofError("the SAT sweep failed (sweep.log)")
        literals = read_outputs(swept)
        if len(literals) != len(pairs):
            raise ProofError("the swept miter lost outputs")
        if any(literal == 1 for literal in literals):
            raise ProofError("the sweep found a register whose next states always differ")
        open_cones = [index for index, literal in enumerate(literals) if literal != 0]
        say(f"sweep: {len(pairs) - len(open_cones)} registers proved, {len(open_cones)} left to their own cones")

        results = {}
        differences = 0
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(prove_cone, index, swept, folder, args.timeout): index for index in open_cones}
            for future in concurrent.futures.as_completed(futures):
                results[futures[future]] = future.result()
                if results[futures[future]][0] == "differs":
                    differences += 1
                    if differences == args.max_differences:
                        say(f"stopped after {differences} registers that differ")
                        stop_all()
        counts = {}
        for index in open_cones:
            outcome, engine = results[index]
            if STOP.is_set() and outcome == "undecided":
                outcome, engine = "not run", "the stop"
            counts[(outcome, engine)] = counts.get((outcome, engine), 0) + 1
            if outcome in ("differs", "undecided"):
                say(f"{outcome}: {pairs[index]} (cones/{index}.*.log)")
        for (outcome, engine), count in sorted(counts.items()):
            say(f"cones {outcome} by {engine}: {count}")
        if all(results[index][0] == "proved" for index in open_cones):
            verdict = "PASS"
    except ProofError as error:
        say(f"error: {error}")
    say(f"register proof {verdict}")
    with open(os.path.join(folder, "report.txt"), "w") as handle:
        handle.write(f"register proof of {args.netlist} against {args.reference}\n")
        handle.write("\n".join(report) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
