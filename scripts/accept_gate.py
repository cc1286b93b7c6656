"""Structure of the lane's accept gate in a flat netlist of dce_lane.

The specification (Lane pipeline, the accept gate; ECO provisions) asks for
one gate in each of the lane's positions for the own lane's share sum S_own,
and one more in the positions that take a bus slot, each of one AND cell a
bit, in the kept module dce_lane_accept_gate. Its cells are found by their
flat names:

    g_position[j].u_phase2.u_own_gate.*                  every position
    g_position[j].u_phase2.g_slot_gate.u_slot_gate.*     slot positions only

For every position the script checks:
  - the count of cells of each gate: SPILL_WIDTH for the own gate in each of
    the LANE_POSITIONS, as many for the slot gate in the positions within
    SPILL_REACH of an edge, none elsewhere (the numbers are read from the RTL
    package, --package);
  - each cell's function, from its Liberty view: two inputs, one output, A AND B;
  - one input is the enable and the other a live value bit: connected, not
    the enable, and not a constant, a tie cell or an undriven net, also
    through buffers and inverters; its output is read by a cell;
  - base mode: the enable, traced back through buffers and inverters, reaches
    the position's register u_phase1.accept_q, with an even count of
    inversions counted from the stored value (a QN output counts one), so
    that the enable equals the stored accept value;
  - --eco mode (ECO 1): the enable's cone back to registers has as support
    exactly the position's registers u_phase1.accept_q,
    u_phase1.state_out[1:0] and u_phase1.fraction_out[7], and its function,
    evaluated from the cells' Liberty functions for all 16 values of these,
    equals accept && (state != STATE_WEAK || w[7]), STATE_WEAK being 3.

A register is a cell with an ff or latch group, named as its RTL register up
to the '$' that synthesis appends (a clone made by the layout keeps that
name). The stored value is the value taken at D with SE held at 0, as
synthesis keeps every register in the polarity of the RTL (the equivalence
proof against the RTL fails otherwise). Cells without a connection (fill,
decap, taps) need no Liberty view; any other cell does, and one that is
missing, an unread line of the netlist or of a Liberty file, or a gate cell
that cannot be found, fails the check.

    python3 scripts/accept_gate.py --netlist build/dce_lane/final.v \\
      --package rtl/dce_pkg.sv --lib A.lib.gz .. [--eco] --report accept-gate.rpt

The report has a line per position and ends with 'accept gate PASS' or
'accept gate FAIL'. Exit 0 on PASS, 1 on a failed check, 2 when the inputs
cannot be read.
"""
import argparse
import gzip
import itertools
import re
import sys

import netlist


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){};:,"]+)
  | (?P<symbol>[(){};:,])
""", re.VERBOSE | re.DOTALL)
CELL_HEAD = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.MULTILINE)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}     # pin or bus name -> input, output, inout, internal
        self.functions = {}      # output pin -> expression text
        self.state = None        # (kind, var1, var2, next_state or data_in) of an ff or latch
        self.table = False       # a statetable (clock gates)

    @property
    def sequential(self):
        return self.state is not None or self.table

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_groups(text, path):
    """Nested groups of one cell's text as (name, arguments, attributes, children)."""
    stack = [("root", [], {}, [])]
    words = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "newline":
            # A simple attribute may end at the line's end without a ';'.
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:])
                words = []
            continue
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        if value == "{":
            # NAME ( ARGS ) {, after any complex attribute left without a ';'
            start = len(words) - 1 - words[::-1].index("(") if "(" in words else -1
            if start < 1 or words[-1] != ")":
                raise CheckError(f"{path}: a group without a head near '{' '.join(words)}'")
            name = words[start - 1]
            arguments = [word for word in words[start + 1:-1] if word != ","]
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif value == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: a '}}' too many")
            stack.pop()
            words = []
            if len(stack) == 1:
                # The cell's group is closed; the library's own '}' may follow.
                return stack[0][3]
        elif value == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:])
            words = []
        else:
            words.append(value)
    raise CheckError(f"{path}: a group is not closed")


def read_liberty(paths, wanted):
    """Cells named in WANTED from the Liberty files, read as far as pins, functions and state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        heads = list(CELL_HEAD.finditer(text))
        if not heads:
            raise CheckError(f"{path}: no cell found")
        for number, head in enumerate(heads):
            name = head.group(1)
            if name not in wanted or name in cells:
                continue
            end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
            groups = liberty_groups(text[head.start():end], path)
            if not groups or groups[0][0] != "cell":
                raise CheckError(f"{path}: cell {name} not read")
            cells[name] = liberty_cell(name, groups[0], path)
    return cells


def liberty_cell(name, group, path):
    cell = Cell(name)
    for kind, arguments, attributes, children in group[3]:
        if kind in ("pin", "bus"):
            if len(arguments) != 1:
                raise CheckError(f"{path}: cell {name}: pin group with arguments {arguments}")
            direction = attributes.get("direction")
            if direction is None:
                raise CheckError(f"{path}: cell {name}: pin {arguments[0]} has no direction")
            cell.directions[arguments[0]] = direction
            if "function" in attributes:
                cell.functions[arguments[0]] = attributes["function"]
            for child in children:
                if child[0] == "pin" and len(child[1]) == 1:
                    cell.directions[child[1][0]] = child[2].get("direction", direction)
        elif kind == "ff":
            cell.state = ("ff", arguments[0], arguments[1] if len(arguments) > 1 else None,
                          attributes.get("next_state"), attributes.get("clocked_on"))
        elif kind == "latch":
            cell.state = ("latch", arguments[0], arguments[1] if len(arguments) > 1 else None,
                          attributes.get("data_in"), attributes.get("enable"))
        elif kind == "statetable":
            cell.table = True
    return cell


# LIBERTY FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<op>[!'*&+|^()]))")


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read the function '{text}'")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("constant"):
            tokens.append(("const", int(match.group("constant"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CheckError(f"cannot read the function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek()[0] != "end":
        raise CheckError(f"cannot read the function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in values:
            raise CheckError(f"the function names {tree[1]}, which has no value")
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# NETLIST
class Design:
    def __init__(self, path, top, lib_paths):
        try:
            modules = netlist.read(path)
        except (OSError, netlist.NetlistError) as error:
            raise CheckError(f"cannot read {path}: {error}")
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        if len(modules) != 1:
            raise CheckError(f"{path} is not flat: modules {', '.join(sorted(modules))}")
        self.module = modules[top]
        masters = {instance.master for instance in self.module.instances}
        self.cells = read_liberty(lib_paths, masters)
        self.functions = {}
        self.alias = {}
        for left, right in self.module.assigns:
            self.join(left, right)
        self.instances = {}
        self.driver = {}          # net -> (instance, pin) or ('port', name)
        self.loads = {}           # net -> [(instance, pin)]
        self.physical = 0
        for instance in self.module.instances:
            connected = [pin for pin, bits in instance.pins.items() if bits]
            if instance.master not in self.cells:
                if not connected:
                    self.physical += 1
                    continue
                raise CheckError(f"cell {instance.name}: master {instance.master} is in no Liberty file given")
            cell = self.cells[instance.master]
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"cell {instance.name}: {instance.master} has no pin {pin}")
                for bit in bits:
                    net = self.net(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((instance.name, pin))
                    else:
                        raise CheckError(f"cell {instance.name}: pin {pin} is {direction}")
        for name, direction in self.module.directions.items():
            for bit in self.module.bits(name):
                if direction == "input":
                    self.driver[self.net(bit)] = ("port", bit)
                elif direction == "output":
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))

    def join(self, left, right):
        a = self.net(left)
        b = self.net(right)
        if a != b:
            # A constant stays the representative, so that an alias of one is seen.
            if b.startswith("constant:"):
                self.alias[a] = b
            else:
                self.alias[b] = a

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def cell(self, name):
        return self.cells[self.instances[name].master]

    def pin_net(self, name, pin):
        bits = self.instances[name].pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.net(bits[0])

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].functions.get(pin)
            self.functions[key] = parse_function(text) if text is not None else None
        return self.functions[key]

    def single_function(self, name):
        """(input pin, function tree) of a one-input, one-output logic cell, else None."""
        cell = self.cell(name)
        if cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        return cell.inputs()[0], self.function(cell.name, cell.outputs()[0])

    def buffer_kind(self, name):
        """'buffer' or 'inverter' by the Liberty function, else None."""
        single = self.single_function(name)
        if single is None or single[1] is None:
            return None
        pin, tree = single
        if variables(tree) != {pin}:
            return None
        table = tuple(evaluate(tree, {pin: value}) for value in (0, 1))
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)

    def constant_of(self, net):
        """0 or 1 where NET is a constant, a tie cell's output, else None."""
        if net.startswith("constant:"):
            value = net.split("'")[-1][1:]
            return int(value) if value in ("0", "1") else "x"
        source = self.driver.get(net)
        if source is None or source[0] == "port":
            return None
        cell = self.cell(source[0])
        if cell.sequential:
            return None
        tree = self.function(cell.name, source[1])
        if tree is not None and not variables(tree):
            return evaluate(tree, {})
        return None

    def register_polarity(self, name, pin):
        """+1 where output PIN of register NAME gives the stored value, -1 where its complement."""
        cell = self.cell(name)
        if cell.state is None:
            raise CheckError(f"{name} ({cell.name}) holds no ff or latch")
        kind, var1, var2, data, _ = cell.state
        if data is None:
            raise CheckError(f"{cell.name}: its {kind} group has no next state")
        data_tree = parse_function(data)
        output = self.function(cell.name, pin)
        if output is None:
            raise CheckError(f"{cell.name}: pin {pin} has no function")
        others = sorted(variables(data_tree) - {"D", "SE"})
        polarities = set()
        for stored in (0, 1):
            for values in itertools.product((0, 1), repeat=len(others)):
                inputs = dict(zip(others, values), D=stored, SE=0)
                state = evaluate(data_tree, inputs)
                states = {var1: state}
                if var2 is not None:
                    states[var2] = 1 - state
                out = evaluate(output, states)
                polarities.add(1 if out == stored else -1)
        if len(polarities) != 1:
            raise CheckError(f"{cell.name}: pin {pin} follows no fixed polarity of D")
        return polarities.pop()


def register_base(name):
    return name.split("$")[0]


def trace(design, net, limit=64):
    """Back from NET through buffers and inverters: (kind, what, inversions, path).

    kind is 'register' (what = (instance, pin)), 'constant' (what = value),
    'port', 'undriven' or 'logic' (what = the cell where the chain ends)."""
    inversions = 0
    path = []
    for _ in range(limit):
        constant = design.constant_of(net)
        if constant is not None:
            return "constant", constant, inversions, path
        source = design.driver.get(net)
        if source is None:
            return "undriven", net, inversions, path
        if source[0] == "port":
            return "port", source[1], inversions, path
        name, pin = source
        cell = design.cell(name)
        if cell.sequential:
            return "register", (name, pin), inversions, path
        kind = design.buffer_kind(name)
        if kind is None:
            return "logic", name, inversions, path
        path.append(f"{cell.name.split('_ASAP7')[0]}")
        if kind == "inverter":
            inversions += 1
        net = design.pin_net(name, design.single_function(name)[0])
        if net is None:
            return "undriven", name, inversions, path
    raise CheckError(f"a chain of more than {limit} buffers and inverters from {net}")


def cone(design, net, limit=5000):
    """The combinational cone of NET: (sources, cells). Sources are (kind, what) as in trace()."""
    sources = set()
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = design.constant_of(net)
        if constant is not None:
            sources.add(("constant", str(constant)))
            continue
        source = design.driver.get(net)
        if source is None:
            sources.add(("undriven", net))
            continue
        if source[0] == "port":
            sources.add(("port", source[1]))
            continue
        name, pin = source
        cell = design.cell(name)
        if cell.sequential:
            sources.add(("register", (name, pin)))
            continue
        cells.add(name)
        if len(cells) > limit:
            raise CheckError(f"the cone of {net} has more than {limit} cells")
        tree = design.function(cell.name, pin)
        if tree is None:
            sources.add(("opaque", name))
            continue
        for input_pin in variables(tree):
            input_net = design.pin_net(name, input_pin)
            if input_net is None:
                sources.add(("undriven", f"{name}/{input_pin}"))
            else:
                stack.append(input_net)
    return sources, cells


def cone_value(design, net, register_values, memo):
    """NET's value with each register output given by REGISTER_VALUES[(instance, pin)]."""
    if net in memo:
        return memo[net]
    constant = design.constant_of(net)
    if constant is not None:
        if constant not in (0, 1):
            raise CheckError(f"net {net} is an unknown constant")
        value = constant
    else:
        source = design.driver.get(net)
        if source is None or source[0] == "port":
            raise CheckError(f"net {net} is no function of the registers")
        if source in register_values:
            value = register_values[source]
        else:
            name, pin = source
            cell = design.cell(name)
            tree = design.function(cell.name, pin)
            if cell.sequential or tree is None:
                raise CheckError(f"cell {name} is no function of the registers")
            value = evaluate(tree, {input_pin: cone_value(design, design.pin_net(name, input_pin), register_values, memo)
                                    for input_pin in variables(tree)})
    memo[net] = value
    return value


# THE CHECK
def gate_cells(design, positions):
    """{(position, 'own'|'slot'): [instance names]} and the names that fit no gate."""
    pattern = re.compile(r"^g_position\[(\d+)\]\.u_phase2\.(u_own_gate|g_slot_gate\.u_slot_gate)\.")
    found = {}
    stray = []
    for name in design.instances:
        match = pattern.match(name)
        if not match:
            if "u_own_gate" in name or "u_slot_gate" in name:
                stray.append(name)
            continue
        position = int(match.group(1))
        gate = "own" if match.group(2) == "u_own_gate" else "slot"
        if position >= positions:
            stray.append(name)
            continue
        found.setdefault((position, gate), []).append(name)
    # Cells named for the gate but lost from the netlist, and the physical
    # ones (no connection, no view), are counted apart.
    for instance in design.module.instances:
        if instance.name not in design.instances and pattern.match(instance.name):
            stray.append(instance.name)
    return found, stray


def is_and2(design, name):
    cell = design.cell(name)
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.sequential or len(inputs) != 2 or len(outputs) != 1:
        return f"{cell.name} has {len(inputs)} inputs and {len(outputs)} outputs"
    tree = design.function(cell.name, outputs[0])
    if tree is None:
        return f"{cell.name} has no function"
    a, b = inputs
    for x, y in itertools.product((0, 1), repeat=2):
        if variables(tree) - {a, b} or evaluate(tree, {a: x, b: y}) != (x & y):
            return f"{cell.name} is not an AND of {a} and {b} ({cell.functions[outputs[0]]})"
    return None


def expected_enable(values):
    accept, state1, state0, w7 = values
    return accept & (int(not (state1 and state0)) | w7)


class PositionResult:
    def __init__(self):
        self.problems = []
        self.notes = []
        self.enables = set()


def check_cell(design, name, position, eco, result, value_roots):
    problem = is_and2(design, name)
    if problem:
        result.problems.append(f"{name}: {problem}")
        return
    cell = design.cell(name)
    output = cell.outputs()[0]
    out_net = design.pin_net(name, output)
    if out_net is None:
        result.problems.append(f"{name}: output {output} unconnected")
    else:
        readers = [load for load in design.loads.get(out_net, []) if load[0] != "port"]
        if not readers:
            result.problems.append(f"{name}: output {output} ({out_net}) is read by no cell")
    roles = {}
    for pin in cell.inputs():
        net = design.pin_net(name, pin)
        if net is None:
            result.problems.append(f"{name}: input {pin} unconnected")
            continue
        kind, what, inversions, path = trace(design, net)
        if kind == "constant":
            result.problems.append(f"{name}: input {pin} is tied to {what}{' through ' + ', '.join(path) if path else ''}")
            continue
        if kind == "undriven":
            result.problems.append(f"{name}: input {pin} ({net}) is undriven")
            continue
        accept = f"g_position[{position}].u_phase1.accept_q"
        if not eco:
            if kind == "register" and register_base(what[0]) == accept:
                polarity = design.register_polarity(*what) * (-1) ** inversions
                roles[pin] = ("enable", polarity, " > ".join([f"accept_q {what[1]}"] + path[::-1]))
            else:
                roles[pin] = ("value", (kind, what, inversions), f"{kind} {what[0] if kind == 'register' else what}")
        else:
            sources, cells = cone(design, net)
            registers = {register_base(what[0]) for kind_, what in sources if kind_ == "register"}
            if accept in registers:
                roles[pin] = ("enable", sources, cells)
            else:
                roles[pin] = ("value", (kind, what, inversions), f"a cone of {len(cells)} cells without it")
    enables = [pin for pin, role in roles.items() if role[0] == "enable"]
    values = [pin for pin, role in roles.items() if role[0] == "value"]
    if len(roles) != 2:
        return
    if len(enables) != 1:
        how = "through buffers and inverters" if not eco else "in their cones"
        found = ", ".join(f"{pin}: {role[2]}" for pin, role in sorted(roles.items()) if role[0] == "value")
        result.problems.append(f"{name}: {len(enables)} inputs reach the position's accept_q {how}, expected one"
                               f"{' (' + found + ')' if found else ''}")
        return
    enable, value = enables[0], values[0]
    kind, what, inversions = roles[value][1]
    value_roots.setdefault((kind, str(what), inversions % 2), []).append(name)
    if not eco:
        _, polarity, how = roles[enable]
        if polarity != 1:
            result.problems.append(f"{name}: enable {enable} is the complement of the stored accept value ({how})")
        result.enables.add(how)
        return
    # ECO 1: the decode of accept_q, state_out[1:0] and fraction_out[7]
    sources, cells = roles[enable][1], roles[enable][2]
    stem = f"g_position[{position}].u_phase1."
    wanted = [stem + "accept_q", stem + "state_out[1]", stem + "state_out[0]", stem + "fraction_out[7]"]
    by_base = {}
    extra = []
    for kind, what in sorted(sources, key=str):
        if kind == "register" and register_base(what[0]) in wanted:
            by_base.setdefault(register_base(what[0]), []).append(what)
        elif kind == "register":
            extra.append(register_base(what[0]))
        else:
            extra.append(f"{kind} {what}")
    missing = [base[len(stem):] for base in wanted if base not in by_base]
    if extra or missing:
        result.problems.append(f"{name}: enable {enable} has the support {', '.join(sorted(set(by_base)) + extra)}"
                               f"{'; lacks ' + ', '.join(missing) if missing else ''}")
        return
    net = design.pin_net(name, enable)
    wrong = []
    for values_ in itertools.product((0, 1), repeat=4):
        register_values = {}
        for base, value_ in zip(wanted, values_):
            for register in by_base[base]:
                register_values[register] = value_ if design.register_polarity(*register) == 1 else 1 - value_
        got = cone_value(design, net, register_values, {})
        if got != expected_enable(values_):
            wrong.append("".join(map(str, values_)))
    if wrong:
        result.problems.append(f"{name}: enable {enable} differs from accept && (state != 3 || w[7]) "
                               f"at accept,state[1],state[0],w[7] = {' '.join(wrong)}")
    result.enables.add(f"decode of {len(cells)} cells")


def check(design, positions, width, slots, eco):
    found, stray = gate_cells(design, positions)
    results = []
    for position in range(positions):
        result = PositionResult()
        value_roots = {}
        counts = {}
        for gate in ("own", "slot"):
            names = sorted(found.get((position, gate), []))
            counts[gate] = len(names)
            expected = width if gate == "own" or position in slots else 0
            if len(names) != expected:
                result.problems.append(f"{gate} gate: {len(names)} cells, expected {expected}")
            for name in names:
                check_cell(design, name, position, eco, result, value_roots)
        for (kind, what, _), names in value_roots.items():
            if len(names) > 1:
                result.notes.append(f"one value bit ({kind} {what}) feeds {len(names)} gate cells: {', '.join(names)}")
        results.append((position, counts, result))
    return results, stray


PROBLEMS_SHOWN = 6
PARAMETER = re.compile(r"^\s*localparam\s+int\s+(LANE_POSITIONS|SPILL_WIDTH|SPILL_REACH)\s*=\s*(\d+)\s*;", re.MULTILINE)


def package_parameters(path):
    try:
        with open(path) as handle:
            found = dict((name, int(value)) for name, value in PARAMETER.findall(handle.read()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    missing = [name for name in ("LANE_POSITIONS", "SPILL_WIDTH", "SPILL_REACH") if name not in found]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return found["LANE_POSITIONS"], found["SPILL_WIDTH"], found["SPILL_REACH"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dce_lane")
    parser.add_argument("--lib", action="append", default=[], required=True, help="Liberty file, .lib or .lib.gz")
    parser.add_argument("--eco", action="store_true", help="ECO 1: the enable is the decode of accept, state and w[7]")
    parser.add_argument("--package", required=True,
                        help="the RTL package that sets LANE_POSITIONS, SPILL_WIDTH and SPILL_REACH")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    mode = "ECO 1 (enable = accept_q && (state_out != 3 || fraction_out[7]))" if arguments.eco \
        else "base (enable = accept_q)"
    lines = [f"accept gate of {arguments.top} in {arguments.netlist}, {mode}", ""]
    status = 0
    try:
        positions, width, reach = package_parameters(arguments.package)
        # Positions within reach of an edge take a bus slot (the specification, Lane pipeline).
        slots = set(range(reach)) | set(range(positions - reach, positions))
        lines.insert(1, f"{positions} positions of {width}-bit gates, slot gates in positions "
                        f"{', '.join(map(str, sorted(slots)))} (SPILL_REACH {reach})")
        design = Design(arguments.netlist, arguments.top, arguments.lib)
        results, stray = check(design, positions, width, slots, arguments.eco)
        lines.append(f"{'position':<9} {'own':>4} {'slot':>5}  {'result':<7} enable")
        for position, counts, result in results:
            enable = "; ".join(sorted(result.enables)) or "-"
            verdict = "FAIL" if result.problems else "pass"
            lines.append(f"{position:<9} {counts['own']:>4} {counts['slot']:>5}  {verdict:<7} {enable}")
            for problem in result.problems[:PROBLEMS_SHOWN]:
                lines.append(f"    {problem}")
            if len(result.problems) > PROBLEMS_SHOWN:
                lines.append(f"    and {len(result.problems) - PROBLEMS_SHOWN} more problems of this position")
            for note in result.notes:
                lines.append(f"    note: {note}")
            if result.problems:
                status = 1
        if stray:
            status = 1
            lines.append(f"cells named for a gate outside the expected gates or without a view: {len(stray)}  FAIL")
            lines += [f"    {name}" for name in sorted(stray)[:20]]
        total = sum(counts["own"] + counts["slot"] for _, counts, _ in results)
        lines.append("")
        lines.append(f"{total} gate cells in {positions} positions; {len(design.instances)} cells read, "
                     f"{design.physical} cells without connection (fill, decap, taps) left out")
    except CheckError as error:
        lines.append(f"cannot check: {error}")
        status = 2
    lines.append(f"accept gate {'PASS' if status == 0 else 'FAIL'}")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return status


if __name__ == "__main__":
    sys.exit(main())
