# ============================================================================
# layout_files.py : DEF, LEF and settings readers for the geometry scripts
# ============================================================================

import math
import os
import re
from dataclasses import dataclass, field
from fnmatch import fnmatchcase

# ============================================================================
# Tcl numbers
# ============================================================================

# Rounding follows Tcl's expr, halves away from zero where Python's round()
# takes them to even, so that a pin or box on a half step lands where the
# stage scripts' own Tcl put it.


def tcl_round(value):
    fraction, whole = math.modf(value)
    if fraction >= 0.5:
        whole += 1
    elif fraction <= -0.5:
        whole -= 1
    return int(whole)


def to_dbu(value, units):
    return tcl_round(value * units)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def on_grid(value, offset, pitch):
    """Nearest grid line, as a pin track"""
    return offset + tcl_round((value - offset) / pitch) * pitch


def tcl_format(pattern, *values):
    """Tcl's format for %d and its positional form %1$d"""
    position = iter(range(len(values)))

    def field_value(match):
        index = int(match.group(1)) - 1 if match.group(1) else next(position)
        return "%d" % values[index]

    return re.sub(r"%(?:(\d+)\$)?d", field_value, pattern)


# ============================================================================
# Tcl words and lists
# ============================================================================

def tcl_list(text):
    """Elements of a Tcl list, braces kept as grouping only"""
    items = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if end == len(text):
                    raise ValueError("unbalanced braces in list: %s" % text)
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            items.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            items.append(text[index:end])
            index = end
    return items


def tcl_word(text):
    """A name as one literal Tcl word"""
    if not text or "{" in text or "}" in text or text.endswith("\\") or "\n" in text:
        raise ValueError("name cannot be quoted for Tcl: %r" % text)
    return "{%s}" % text


def tcl_number(value):
    """Shortest text that reads back as the same number"""
    return repr(value) if isinstance(value, float) else str(value)


def tcl_point(x, y):
    return "{%s %s}" % (tcl_number(x), tcl_number(y))


def tcl_names(names, indent="    "):
    """A braced list of names, a few to a line"""
    words = [tcl_word(name) for name in names]
    lines = [" ".join(words[start:start + 4]) for start in range(0, len(words), 4)]
    return "{\n" + "".join(indent + line + "\n" for line in lines) + "}"


class TclScript:
    """Commands written for a stage to source"""

    def __init__(self, source):
        self.source = source
        self.lines = []

    def add(self, *lines):
        self.lines.extend(lines)

    def puts(self, message):
        self.lines.append("puts %s" % tcl_word(message))

    def write(self, path):
        rule = "# " + "=" * 76
        banner = [rule, "# %s : written by %s" % (os.path.basename(path), self.source), rule, ""]
        with open(path, "w") as out:
            out.write("\n".join(banner + self.lines) + "\n")


# ============================================================================
# Settings
# ============================================================================

class Settings:
    """The literal values of a settings file's set commands"""

    def __init__(self, path):
        self.path = path
        self.values = {}
        self.computed = set()
        text = open(path).read()
        index = 0
        while index < len(text):
            char = text[index]
            if char.isspace() or char == ";":
                index += 1
            elif char == "#":
                end = text.find("\n", index)
                index = len(text) if end < 0 else end
            else:
                words, index = self._command(text, index)
                if len(words) == 3 and words[0][0] == "set" and words[1][1]:
                    name, (value, literal) = words[1][0], words[2]
                    if literal:
                        self.values[name] = value
                    else:
                        self.computed.add(name)

    @staticmethod
    def _command(text, index):
        """Words of one command and whether each is a literal"""
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text[index] in " \t":
                index += 1
            elif text[index] == "{":
                depth = 0
                start = index
                while True:
                    if index == len(text):
                        raise ValueError("unbalanced braces in settings")
                    if text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                words.append((text[start + 1:index], True))
                index += 1
            else:
                start = index
                while index < len(text) and text[index] not in " \t\n;":
                    if text[index] == "[":
                        index = Settings._bracket_end(text, index)
                    index += 1
                word = text[start:index]
                words.append((word, not re.search(r'[\[$"\\]', word)))
        return words, index

    @staticmethod
    def _bracket_end(text, index):
        depth = 0
        while index < len(text):
            if text[index] == "[":
                depth += 1
            elif text[index] == "]":
                depth -= 1
                if depth == 0:
                    return index
            index += 1
        raise ValueError("unbalanced brackets in settings")

    def text(self, name):
        if name in self.computed:
            raise ValueError("%s: %s is computed, not a literal value" % (self.path, name))
        if name not in self.values:
            raise ValueError("%s: no setting %s" % (self.path, name))
        return self.values[name]

    def number(self, name):
        """An integer stays an integer, as in Tcl's expr"""
        text = self.text(name).strip()
        try:
            return int(text)
        except ValueError:
            return float(text)

    def items(self, name):
        return tcl_list(self.text(name))


# ============================================================================
# LEF
# ============================================================================

@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    boxes: list = field(default_factory=list)

    @property
    def signal(self):
        return self.use not in ("POWER", "GROUND")

    @property
    def input(self):
        return self.signal and self.direction in ("INPUT", "INOUT")

    @property
    def output(self):
        return self.signal and self.direction in ("OUTPUT", "INOUT")


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    def width_dbu(self, units):
        return to_dbu(self.width, units)

    def height_dbu(self, units):
        return to_dbu(self.height, units)


def read_lefs(paths):
    """Macros of the LEF files by name, pins in file order"""
    macros = {}
    for path in paths:
        tokens = [token for line in open(path) for token in line.split("#", 1)[0].split()]
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                while tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 2
            elif tokens[index] == "MACRO":
                macro, index = _read_macro(tokens, index + 1)
                macros[macro.name] = macro
            else:
                index += 1
    return macros


def _read_macro(tokens, index):
    macro = Macro(tokens[index])
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
        word = tokens[index]
        if word == "CLASS":
            end = tokens.index(";", index)
            macro.kind = "_".join(tokens[index + 1:end])
            index = end + 1
        elif word == "SIZE":
            macro.width, macro.height = float(tokens[index + 1]), float(tokens[index + 3])
            index += 5
        elif word == "PIN":
            name = tokens[index + 1]
            pin, index = _read_pin(tokens, index + 2, name)
            macro.pins[name] = pin
        elif word == "OBS":
            index = tokens.index("END", index) + 1
        else:
            index += 1
    return macro, index + 2


def _read_pin(tokens, index, name):
    pin = Pin()
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "DIRECTION":
            pin.direction = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin.use = tokens[index + 1]
            index += 2
        elif word == "RECT":
            if tokens[index + 1] == "MASK":
                index += 2
            pin.boxes.append(tuple(float(value) for value in tokens[index + 1:index + 5]))
            index += 5
        else:
            index += 1
    return pin, index + 2


# ============================================================================
# DEF
# ============================================================================

@dataclass
class Component:
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")

    def box(self, macro, units):
        """Placed outline in database units"""
        width, height = macro.width_dbu(units), macro.height_dbu(units)
        if self.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


@dataclass
class Port:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    placed: bool = False

    @property
    def signal(self):
        return self.use not in ("POWER", "GROUND")


@dataclass
class Net:
    use: str = "SIGNAL"
    terms: list = field(default_factory=list)


class Def:
    """The sections of a DEF file that the geometry scripts read. Components
    and ports come in the writer's order, by name; the connections of a net
    and the members of a group come in the database's own order."""

    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]

        self.components = {}
        for words in _statements(text, "COMPONENTS"):
            component = Component(words[1])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    component.status = word
                    component.x, component.y = int(words[index + 2]), int(words[index + 3])
                    component.orient = words[index + 5]
            self.components[words[0]] = component

        self.ports = {}
        for words in _statements(text, "PINS"):
            port = Port()
            for index, word in enumerate(words[:-1]):
                if words[index - 1] != "+":
                    continue
                if word == "DIRECTION":
                    port.direction = words[index + 1]
                elif word == "USE":
                    port.use = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    port.placed = True
            self.ports[words[0]] = port

        self.nets = {}
        for words in _statements(text, "NETS"):
            net = Net()
            index = 1
            while index < len(words) and words[index] == "(":
                net.terms.append((words[index + 1], words[index + 2]))
                index += 4
            for index, word in enumerate(words[:-1]):
                if word == "USE" and words[index - 1] == "+":
                    net.use = words[index + 1]
            self.nets[words[0]] = net

        self.regions = {}
        for words in _statements(text, "REGIONS"):
            points = []
            index = 1
            while index < len(words) and words[index] == "(":
                points.append((int(words[index + 1]), int(words[index + 2])))
                index += 4
            self.regions[words[0]] = [points[at] + points[at + 1] for at in range(0, len(points), 2)]

        # The writer lists a group's members last added first.
        self.groups = {}
        self.group_regions = {}
        for words in _statements(text, "GROUPS"):
            members = []
            for index, word in enumerate(words[1:], 1):
                if word == "+":
                    break
                members.append(word)
            if "REGION" in words:
                self.group_regions[words[0]] = words[words.index("REGION") + 1]
            self.groups[words[0]] = members[::-1]

    def microns(self, value):
        return value / self.units


def _statements(text, section):
    """Each '- name ... ;' statement of a section, as words without the dash"""
    start = re.search(r"^%s \d+ ;" % section, text, re.M)
    if not start:
        return []
    end = text.index("\nEND %s" % section, start.end())
    words = text[start.end():end].split()
    statements = []
    current = None
    for word in words:
        if current is None:
            if word != "-":
                raise ValueError("DEF %s: unexpected %s" % (section, word))
            current = []
        elif word == ";":
            statements.append(current)
            current = None
        else:
            current.append(word)
    return statements


def ports_matching(layout, patterns):
    """Signal ports that match the patterns, by pattern, then name, then bit"""
    found = []
    for name, port in layout.ports.items():
        if not port.signal:
            continue
        for rank, pattern in enumerate(patterns):
            if fnmatchcase(name, pattern):
                match = re.fullmatch(r"([^\[]*)(?:\[(\d+)\])?", name)
                base, bit = (match.group(1), int(match.group(2) or 0)) if match else (name, 0)
                found.append((rank, base, bit, name))
                break
    return [entry[3] for entry in sorted(found, key=lambda entry: entry[:3])]


def read_names(path):
    """Instance names, one a line, in the database's own order"""
    return [line.rstrip("\n") for line in open(path) if line.strip()]
