import argparse
import os
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = directions[(master, pin.split("[")[0])] = words[1].rstrip(";").lower()
    return directions


class Design:
    def __init__(self, top, modules, directions):
        self.top = modules[top]
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.cells = []
        self.flatten(self.top, "")
        self.loads = {}
        self.driver = {}
        for cell in self.cells:
            for pin, node in cell["pins"].items():
                net = self.find(node)
                direction = self.pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        self.ports = {}
        for name, direction in self.top.directions.items():
            for bit in self.top.bits(name):
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[self.find(bit)] = (None, bit)
                else:
                    self.loads.setdefault(self.find(bit), []).append((None, bit))

    def pin_direction(self, cell, pin):
        key = (cell["master"], pin.split("[")[0])
        if key not in self.directions:
            raise netlist.NetlistError(f"no direction for pin {pin} of {cell['master']}")
        return self.directions[key]

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent.get(node, node)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def flatten(self, module, path):
        for left, right in module.assigns:
            self.join(path + left, right if right.startswith("constant:") else path + right)
        for instance in module.instances:
            name = path + instance.name
            child = self.modules.get(instance.master)
            if child is None:
                if PHYSICAL.match(instance.master):
                    continue
                pins = {}
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(bits):
                        key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        pins[key] = bit if bit.startswith("constant:") else path + bit
                self.cells.append({"name": name, "master": instance.master, "pins": pins})
                continue
            for port, bits in instance.pins.items():
                inner = child.bits(port)
                if bits and len(bits) != len(inner):
                    raise netlist.NetlistError(f"{name}: port {port} has {len(bits)} bits, not {len(inner)}")
                for outer_bit, inner_bit in zip(bits, inner):
                    outer = outer_bit if outer_bit.startswith("constant:") else path + outer_bit
                    self.join(outer, name + "/" + inner_bit)
            self.flatten(child, name + "/")

    def output_net(self, cell, names):
        for pin in names:
            if pin in cell["pins"]:
                return self.find(cell["pins"][pin])
        raise netlist.NetlistError(f"{cell['name']} has none of the pins {' '.join(names)}")

    # Scan inputs and chain outputs reached from a net through buffers and inverters
    def reached(self, net, ends):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.loads.get(net, []):
                if cell is None:
                    if pin in ends:
                        found.append((None, pin, parity))
                elif SCAN_FLOP.match(cell["master"]) and pin == "SI":
                    found.append((cell, pin, parity))
                elif BUFFER.match(cell["master"]) and pin == "A":
                    frontier.append((self.output_net(cell, ["Y"]), parity))
                elif INVERTER.match(cell["master"]) and pin == "A":
                    frontier.append((self.output_net(cell, ["Y"]), parity ^ 1))
        return found

    def clock_port(self, net, memo):
        path = []
        while net not in memo:
            if net in path:
                memo[net] = "a loop"
                break
            path.append(net)
            cell, pin = self.driver.get(net, (None, None))
            if cell is None:
                memo[net] = pin or "no driver"
            elif BUFFER.match(cell["master"]) or INVERTER.match(cell["master"]):
                net = self.find(cell["pins"]["A"])
            elif CLOCK_GATE.match(cell["master"]):
                net = self.find(cell["pins"]["CLK"])
            else:
                memo[net] = f"{cell['name']}/{pin}"
        for step in path:
            memo[step] = memo[net]
        return memo[net]

    def trace(self, start, end, ends, memo):
        flops = []
        inversions = 0
        clocks = set()
        net = self.find(start)
        seen = set()
        while True:
            found = self.reached(net, ends)
            if len(found) != 1:
                names = ", ".join(f"{cell['name'] + '/' if cell else ''}{pin}" for cell, pin, _ in found)
                return flops, inversions, clocks, f"{len(found)} chain loads after {len(flops)} flops ({names or 'none'})"
            cell, pin, parity = found[0]
            inversions += parity
            if cell is None:
                if pin != end:
                    return flops, inversions, clocks, f"arrives at {pin}, not {end}"
                return flops, inversions, clocks, None
            if cell["name"] in seen:
                return flops, inversions, clocks, f"loops back to {cell['name']}"
            seen.add(cell["name"])
            flops.append(cell["name"])
            clocks.add(self.clock_port(self.find(cell["pins"]["CLK"]), memo))
            if "QN" in cell["pins"]:
                inversions += 1
            net = self.output_net(cell, ["QN", "Q"])


def write_bench(path, top, chains, clocks, cycles):
    lines = ["`timescale 1ns/1ps", "", "// Shifts a random pattern through every scan chain of the netlist.",
             "module scan_shift_tb;", f"  localparam int CYCLES = {cycles};", f"  localparam int CHAINS = {len(chains)};", ""]
    connections = []
    for name in top.port_order:
        msb, lsb = top.ranges.get(name, (0, 0))
        width = f"[{msb}:{lsb}] " if name in top.ranges else ""
        if name in clocks:
            lines.append(f"  logic {width}{name};")
        elif top.directions[name] == "input":
            value = "'1" if name == "scan_en" else "'0"
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    lines += ["  logic clock = 1'b0;"] + [f"  assign {name} = clock;" for name in sorted(clocks)] + [""]
    lines += ["  // CHAINS",
              "  int bit_of [CHAINS] = '{" + ", ".join(str(chain["bit"]) for chain in chains) + "};",
              "  int length [CHAINS] = '{" + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
              "  bit invert [CHAINS] = '{" + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};",
              "  bit pattern [CHAINS][CYCLES];",
              "  int compared [CHAINS];",
              "  int wrong [CHAINS];",
              "",
              "  initial begin",
              "    int failures;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      for (int cycle = 0; cycle < CYCLES; cycle++) pattern[chain][cycle] = 1'($urandom);",
              "    end",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++) scan_in[bit_of[chain]] = pattern[chain][cycle];",
              "      #5 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle + 1 >= length[chain]) begin",
              "          compared[chain]++;",
              "          if (scan_out[bit_of[chain]] !== (pattern[chain][cycle + 1 - length[chain]] ^ invert[chain])) wrong[chain]++;",
              "        end",
              "      end",
              "    end",
              "    failures = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"chain %0d: %0d bits compared, %0d wrong\", bit_of[chain], compared[chain], wrong[chain]);",
              "      if (wrong[chain] != 0 || compared[chain] == 0) failures++;",
              "    end",
              "    if (failures != 0) begin",
              "      $error(\"%0d chains lost or changed bits\", failures);",
              "      $display(\"SCAN SHIFT FAIL\");",
              "    end else begin",
              "      $display(\"SCAN SHIFT PASS\");",
              "    end",
              "    $finish;",
              "  end",
              "",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_stubs(path, modules, models):
    defined = set()
    for model in models:
        with open(model) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    stubs = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules or instance.master in defined:
                continue
            if any(instance.pins.values()):
                raise netlist.NetlistError(f"no model for {instance.master} ({module.name}/{instance.name})")
            stubs[instance.master] = f"module {instance.master}();\nendmodule\n"
    with open(path, "w") as handle:
        handle.write("// Cells without logic, left empty for simulation.\n" + "".join(stubs[name] for name in sorted(stubs)))


def trace(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(netlist.read(path))
    directions = lef_directions(arguments.lef)
    for module in modules.values():
        for port, direction in module.directions.items():
            directions[(module.name, port)] = direction
    design = Design(arguments.top, modules, directions)
    scan_ins = design.top.bits("scan_in")
    scan_outs = design.top.bits("scan_out")
    chains = []
    memo = {}
    if len(scan_ins) != len(scan_outs):
        raise netlist.NetlistError(f"{len(scan_ins)} scan inputs against {len(scan_outs)} scan outputs")
    for start, end in zip(scan_ins, scan_outs):
        bit = int(re.search(r"(\d+)\]$", start).group(1)) if "[" in start else 0
        flops, inversions, clocks, problem = design.trace(start, end, set(scan_outs), memo)
        if not problem and not flops:
            problem = "holds no flop"
        if not problem and len(clocks) != 1:
            problem = "crosses clocks " + " ".join(sorted(clocks))
        chains.append({"bit": bit, "flops": flops, "inversions": inversions, "clocks": clocks, "problem": problem})
    chains.sort(key=lambda chain: chain["bit"])
    scan_flops = [cell["name"] for cell in design.cells if SCAN_FLOP.match(cell["master"])]
    chained = {name for chain in chains for name in chain["flops"]}
    outside = [name for name in scan_flops if name not in chained]

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain in chains:
            state = chain["problem"] or "traced"
            handle.write(f"chain {chain['bit']} {' '.join(sorted(chain['clocks'])) or '-'} {len(chain['flops'])} {chain['inversions']} {state}\n")
        handle.write(f"scan_flops {len(scan_flops)}\n")
        handle.write(f"unchained {len(outside)} {' '.join(outside[:5])}\n")
    clocks = {port for chain in chains for port in chain["clocks"] if port in design.ports}
    cycles = max(len(chain["flops"]) for chain in chains) + 64
    write_bench(os.path.join(arguments.out, "bench.sv"), design.top, chains, clocks, cycles)
    write_stubs(os.path.join(arguments.out, "stubs.v"), modules, arguments.model)
    return 0


def judge(arguments):
    lines = []
    failed = False
    try:
        with open(os.path.join(arguments.out, "chains.txt")) as handle:
            traced = handle.read().splitlines()
        with open(arguments.log) as handle:
            log = handle.read().splitlines()
    except OSError as error:
        traced, log = [], []
        lines.append(f"cannot read {error.filename}")
        failed = True
    shifted = {}
    for line in log:
        match = re.match(r"^chain (\d+): (\d+) bits compared, (\d+) wrong$", line.strip())
        if match:
            shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    lines.append(f"{'chain':<6} {'clock':<10} {'flops':>6} {'inversions':>10} {'compared':>9} {'wrong':>6}  result")
    lines += [line for line in log if line.startswith("chain tracing failed")]
    for line in traced:
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) >= 6:
            bit, clock, length, inversions, state = int(words[1]), words[2], words[3], words[4], " ".join(words[5:])
            compared, wrong = shifted.get(bit, (0, None))
            good = state == "traced" and wrong == 0 and compared > 0
            failed |= not good
            result = "pass" if good else ("FAIL: " + state if state != "traced" else "FAIL")
            lines.append(f"{bit:<6} {clock:<10} {length:>6} {inversions:>10} {compared:>9} {'-' if wrong is None else wrong:>6}  {result}")
        elif words[0] == "scan_flops" and len(words) == 2:
            lines.append(f"scan flops in the netlist: {words[1]}")
        elif words[0] == "unchained" and len(words) >= 2:
            lines.append(f"scan flops on no chain: {words[1]} {' '.join(words[2:])}".rstrip())
            failed |= words[1] != "0"
        else:
            lines.append(f"unread line in the chain list: {line}")
            failed = True
    closing = {line.strip() for line in log}
    if "SCAN SHIFT PASS" not in closing or "SCAN SHIFT FAIL" in closing:
        lines.append("the simulation did not end with SCAN SHIFT PASS")
        failed = True
    if arguments.status != 0:
        lines.append(f"the simulator exited with {arguments.status}")
        failed = True
    lines.append("FAIL" if failed else "PASS")
    report = "\n".join([f"scan shift of {arguments.top} at 100 MHz"] + lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "judge"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.step == "trace" else judge(arguments)
    except (OSError, netlist.NetlistError) as error:
        print(f"scan chains of {arguments.top}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
