import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = list(tokens(handle.read(), path))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None, None
        return self.tokens[self.position][:2]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return ["constant:" + value]
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if index >= low else 1
                return [f"{name}[{bit}]" for bit in range(index, low + step, step)]
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.name())
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.name())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' in {module.name}")

    def declaration(self, module):
        _, keyword = self.take()
        width = self.range()
        while True:
            name = self.name()
            if keyword != "wire":
                module.directions[name] = keyword
            if width is not None:
                module.ranges[name] = width
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))


def read(path):
    reader = Reader(path)
    modules = {}
    while reader.peek()[1] is not None:
        reader.take("module")
        module = reader.module()
        modules[module.name] = module
    return modules
