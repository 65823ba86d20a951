# ============================================================================
# netlist.py : structural Verilog reader for the project's checks
# ============================================================================

import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_MODELS = sorted(glob.glob(os.path.join(CELL_MODEL_DIR, "asap7sc7p5t_*.v"))) + [
    os.path.join(CELL_MODEL_DIR, "empty.v")
]
MACRO_MODELS = ["models/fakeram7_128x64.sv", "models/fakeregfile_128x64.sv"]

TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|(\\\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|"
    r"([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{}:;,.=#])",
    re.S,
)


class NetlistError(Exception):
    pass


# ============================================================================
# Tokens and expressions
# ============================================================================

def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError("unreadable text near: " + text[position:position + 60])
        position = match.end()
        escaped, literal, name, number, mark = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif literal:
            tokens.append(("lit", literal))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif mark:
            tokens.append(("mark", mark))
    return tokens


def literal_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit.lower()) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand_range(port, self.ranges.get(port))


def expand_range(name, bounds):
    if bounds is None:
        return [(name, None)]
    high, low = bounds
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError("expected %r, found %r" % (value, token[1]))
        self.position += 1
        return token

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.peek()[0] is None:
                raise NetlistError("end of text before " + value)
            self.position += 1
        self.position += 1

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if kind == "id" and value == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def bounds(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return (high, low)

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if kind is None:
                raise NetlistError("module %s has no end" % module.name)
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                self.assignment(module)
            elif kind == "id":
                self.instance(module, value)
            else:
                self.skip_to(";")

    def declaration(self, module, kind):
        bounds = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            bounds = self.bounds()
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def assignment(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self):
        kind, value = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "lit":
            return ("lit", value)
        if kind == "num":
            return ("lit", "32'd" + value)
        if kind != "id":
            raise NetlistError("unexpected %r in an expression" % value)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                return ("slice", value, high, low)
            self.take("]")
            return ("bit", value, high)
        return ("name", value)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == ")":
                pins[pin] = None
            else:
                pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def bits_of(module, expression):
    kind = expression[0]
    if kind == "name":
        return expand_range(expression[1], module.ranges.get(expression[1]))
    if kind == "bit":
        return [(expression[1], expression[2])]
    if kind == "slice":
        return expand_range(expression[1], (expression[2], expression[3]))
    if kind == "lit":
        return literal_bits(expression[1])
    bits = []
    for part in expression[1]:
        bits.extend(bits_of(module, part))
    return bits


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).parse())
    return modules


# ============================================================================
# Pin directions of kit cells and macros
# ============================================================================

def cell_outputs():
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in CELL_MODELS:
        if not os.path.exists(path):
            raise NetlistError("cell model missing: " + path)
        text = open(path).read()
        for chunk in re.split(r"\bendmodule\b", text):
            match = header.search(chunk)
            if not match:
                continue
            names = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", chunk, re.M):
                names.update(part.strip() for part in declaration.split(","))
            outputs[match.group(1)] = names
    for path in MACRO_MODELS:
        if not os.path.exists(path):
            raise NetlistError("macro model missing: " + path)
        text = open(path).read()
        name = header.search(text).group(1)
        outputs[name] = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    return outputs


def model_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def rvt_copy(source, target):
    """Write a copy of a netlist whose cells all name the RVT models."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    with open(target, "w") as handle:
        handle.write(text)


def latest_netlist(level_dir, first_stage=1):
    """The netlist of the level's last stage, from stage `first_stage` on."""
    names = sorted(os.path.basename(path) for path in glob.glob(os.path.join(level_dir, "[0-9]_*.v")))
    names = [name for name in names if int(name[0]) >= first_stage]
    if not names:
        return None
    return os.path.join(level_dir, names[-1])


def fail(message):
    print(message)
    sys.exit(1)
