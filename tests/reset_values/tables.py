# ============================================================================
# tables.py : reset tables read from the specification documents
# ============================================================================

import re

BORDER = re.compile(r"^=+( +=+)+\s*$")
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1+\s*$")
HEX = re.compile(r"^``0x([0-9A-Fa-f_]+)``$")
NAME = re.compile(r"^([A-Z][A-Z0-9_]*)(\(i\))?$")
PATH = re.compile(r"^``([a-z_][a-z0-9_]*(?:\.[a-z_][a-z0-9_]*)+)``$")
BITS = re.compile(r"^\[(\d+)(?::(\d+))?\]$")

MAP_HEADER = ("Address", "Register", "Access", "Domain", "Reset value")
FIELD_HEADER = ("Bits", "Field", "Reset", "Use")
CORE_FIELD_HEADER = ("Register", "Bits", "Field", "Reset")
CORE_RESET_HEADER = ("Core", "Address", "Reset value")
INTERNAL_HEADER = ("Register", "Bits", "Clock", "Reset")
KNOWN_HEADERS = (MAP_HEADER, FIELD_HEADER, CORE_FIELD_HEADER, CORE_RESET_HEADER, INTERNAL_HEADER)

CLOCK_DOMAINS = {"``hclk``": "fabric", "``core_clk``": "core"}


class TableError(Exception):
    pass


# ============================================================================
# Simple tables
# ============================================================================

class Table:
    def __init__(self, path, line, section, intro, header, rows):
        self.path = path
        self.line = line
        self.section = section
        self.intro = intro
        self.header = header
        self.rows = rows

    def where(self, line=None):
        return "%s:%d" % (self.path, line or self.line)


def columns(border):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def cells(path, number, line, spans):
    """The text of each column. Text in a gap between columns belongs to no
    column, so it is refused."""
    values = []
    for index, (start, end) in enumerate(spans):
        stop = spans[index + 1][0] if index + 1 < len(spans) else len(line)
        values.append(line[start:stop].strip())
        if index + 1 < len(spans) and line[end:spans[index + 1][0]].strip():
            raise TableError("%s:%d: text between the columns of a table" % (path, number))
    return values


def read_tables(path):
    """Every simple table of a reStructuredText file, with its section
    number and the paragraph that introduces it."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = []
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and UNDERLINE.match(following) and not BORDER.match(line) and \
                len(following.rstrip()) >= len(line.rstrip()):
            match = re.match(r"^(\d+(?:\.\d+)*)\s", line)
            section = match.group(1) if match else ""
            index += 2
            continue
        if not BORDER.match(line):
            index += 1
            continue

        spans = columns(line)
        start = index
        intro = []
        back = index - 1
        while back >= 0 and not lines[back].strip():
            back -= 1
        while back >= 0 and lines[back].strip():
            intro.insert(0, lines[back].strip())
            back -= 1

        # Header, border, rows, border
        index += 1
        header_lines = []
        while index < len(lines) and not BORDER.match(lines[index]):
            header_lines.append((index + 1, lines[index]))
            index += 1
        if index >= len(lines) or not header_lines:
            raise TableError("%s:%d: a table without its header" % (path, start + 1))
        header_cells = [cells(path, number, text, spans) for number, text in header_lines]
        header = tuple(" ".join(part for part in column if part) for column in zip(*header_cells))
        index += 1
        rows = []
        while index < len(lines) and not BORDER.match(lines[index]):
            text = lines[index]
            if not text.strip():
                raise TableError("%s:%d: a blank line inside a table" % (path, index + 1))
            values = cells(path, index + 1, text, spans)
            if values[0]:
                rows.append((index + 1, values))
            elif rows:
                joined = [" ".join(part for part in pair if part) for pair in zip(rows[-1][1], values)]
                rows[-1] = (rows[-1][0], joined)
            else:
                raise TableError("%s:%d: a table row without its first column" % (path, index + 1))
            index += 1
        if index >= len(lines):
            raise TableError("%s:%d: a table without its closing border" % (path, start + 1))
        tables.append(Table(path, start + 1, section, " ".join(intro), header, rows))
        index += 1
    return tables


def is_reset_table(header):
    """A table that gives reset values has a column Reset or Reset value
    after its first. One that starts with Reset lists resets instead."""
    return any(name in ("Reset", "Reset value") for name in header[1:])


# ============================================================================
# Values
# ============================================================================

def hex_value(text, where):
    match = HEX.match(text)
    if match is None:
        raise TableError("%s: unparsed value '%s'" % (where, text))
    return int(match.group(1).replace("_", ""), 16)


def number(text, where):
    """A plain decimal or a hexadecimal literal"""
    if re.match(r"^\d+$", text):
        return int(text)
    return hex_value(text, where)


def bit_range(text, where):
    match = BITS.match(text)
    if match is None:
        raise TableError("%s: unparsed bits '%s'" % (where, text))
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    if low > high or high > 31:
        raise TableError("%s: bits '%s' outside a 32-bit register" % (where, text))
    return high, low


def indexed_value(text, indices, where):
    """A field's reset value for each index: a number, 'K x i', or a list
    'a, b, ... for i = F..L'."""
    match = re.match(r"^(\d+) x i$", text)
    if match:
        return [int(match.group(1)) * index for index in indices]
    match = re.match(r"^(\d+(?:, \d+)+) for i = (\d+)\.\.(\d+)$", text)
    if match:
        values = [int(part) for part in match.group(1).split(", ")]
        if list(range(int(match.group(2)), int(match.group(3)) + 1)) != list(indices) or len(values) != len(indices):
            raise TableError("%s: '%s' does not give one value for each index %d to %d" % (
                where, text, indices[0], indices[-1]))
        return values
    value = number(text, where)
    return [value for _ in indices]


# ============================================================================
# Register map
# ============================================================================

class Register:
    def __init__(self, name, address, access, domain, reset, fixed):
        self.name = name
        self.address = address
        self.access = access
        self.domain = domain
        self.reset = reset
        self.fixed = fixed
        self.writable = 0


def index_range(path):
    with open(path) as handle:
        found = re.findall(r"The index ``i`` runs from (\d+) to (\d+)", handle.read())
    if len(found) != 1:
        raise TableError("%s: no single sentence gives the range of the per-core index" % path)
    return list(range(int(found[0][0]), int(found[0][1]) + 1))


def owner(table, names):
    """The one map register that the sentence before a table names, or
    else the paragraph before it"""
    def named_in(text):
        return [name for name in names if re.search(r"(^|[^A-Z0-9_])%s([^A-Z0-9_(]|$)" % name, text)]

    sentences = re.split(r"(?<=\.) ", table.intro)
    named = named_in(sentences[-1])
    if not named:
        named = named_in(table.intro)
    if len(named) != 1:
        raise TableError("%s: the paragraph before the table names %s, not one register of the map" % (
            table.where(), ", ".join(named) if named else "no register"))
    return named[0]


def register_map(path):
    """Every register of the map with its address, domain, reset value and
    writable bits, the per-core registers once for each index."""
    tables = read_tables(path)
    for table in tables:
        if is_reset_table(table.header) and table.header not in KNOWN_HEADERS:
            raise TableError("%s: a reset table of an unknown form (%s)" % (table.where(), ", ".join(table.header)))

    def only(header):
        found = [table for table in tables if table.header == header]
        if len(found) != 1:
            raise TableError("%s: %d tables headed %s, not one" % (path, len(found), ", ".join(header)))
        if not found[0].rows:
            raise TableError("%s: the table headed %s has no rows" % (found[0].where(), ", ".join(header)))
        return found[0]

    indices = index_range(path)
    map_table = only(MAP_HEADER)
    core_reset_table = only(CORE_RESET_HEADER)
    core_field_table = only(CORE_FIELD_HEADER)
    field_tables = [table for table in tables if table.header == FIELD_HEADER]
    if not field_tables:
        raise TableError("%s: no field table with reset values" % path)

    # Map rows
    entries = []
    for line, (address, name, access, domain, reset) in map_table.rows:
        where = map_table.where(line)
        name_match = NAME.match(name)
        address_match = re.match(r"^``0x([0-9A-Fa-f]+)(?:\+(\d+)i)?``$", address)
        if name_match is None or address_match is None:
            raise TableError("%s: unparsed register '%s' at '%s'" % (where, name, address))
        indexed = name_match.group(2) is not None
        if indexed != (address_match.group(2) is not None):
            raise TableError("%s: %s and its address '%s' disagree on the index" % (where, name, address))
        if access not in ("RO", "RW", "WO") or domain not in ("fabric", "core"):
            raise TableError("%s: unparsed access '%s' or domain '%s'" % (where, access, domain))
        entries.append((where, name_match.group(1), indexed, int(address_match.group(1), 16),
                        int(address_match.group(2) or 0), access, domain, reset))
    names = [entry[1] for entry in entries]
    if len(set(names)) != len(names):
        raise TableError("%s: a register listed twice" % map_table.where())

    # Per-core reset values
    core_owner = owner(core_reset_table, names)
    core_resets = {}
    for line, (core, address, reset) in core_reset_table.rows:
        where = core_reset_table.where(line)
        if not re.match(r"^\d+$", core) or not re.match(r"^(``)?0x[0-9A-Fa-f]+(``)?$", address):
            raise TableError("%s: unparsed row '%s %s'" % (where, core, address))
        core_resets[int(core)] = (int(address.strip("`"), 16), hex_value(reset, where), where)
    if sorted(core_resets) != indices:
        raise TableError("%s: the %s reset values cover cores %s, not %d to %d" % (
            core_reset_table.where(), core_owner, sorted(core_resets), indices[0], indices[-1]))

    registers = []
    for where, name, indexed, base, stride, access, domain, reset in entries:
        for index in (indices if indexed else [None]):
            label = "%s(%d)" % (name, index) if indexed else name
            address = base + stride * (index or 0)
            fixed = (access == "RO" and domain == "fabric")
            value_match = re.match(r"^reads (\d+)$", reset)
            reference = re.match(r"^see (\d+(?:\.\d+)*)$", reset)
            if value_match:
                value, fixed = int(value_match.group(1)), True
            elif reference:
                if name != core_owner or not indexed or reference.group(1) != core_reset_table.section:
                    raise TableError("%s: %s refers to section %s, which holds no reset table of it" % (
                        where, name, reference.group(1)))
                core_address, value, core_where = core_resets[index]
                if core_address != address:
                    raise TableError("%s: %s at 0x%03X, the map puts it at 0x%03X" % (
                        core_where, label, core_address, address))
            else:
                value = hex_value(reset, where)
            if value >= 1 << 32:
                raise TableError("%s: %s reset value over 32 bits" % (where, label))
            registers.append(Register(label, address, access, domain, value, fixed))
    addresses = [register.address for register in registers]
    if len(set(addresses)) != len(addresses) or any(address % 4 or address > 0xFFC for address in addresses):
        raise TableError("%s: the map's addresses overlap, are not word aligned or leave the 4 KiB space" %
                         map_table.where())

    # Fields, which must build each register's reset value
    fields = {}
    for table in field_tables:
        name = owner(table, names)
        if name in fields:
            raise TableError("%s: a second field table of %s" % (table.where(), name))
        fields[name] = [(table.where(line), name, bits, field, reset) for line, (bits, field, reset, _) in table.rows]
    for line, (name, bits, field, reset) in core_field_table.rows:
        match = NAME.match(name)
        if match is None or match.group(2) is None or match.group(1) not in names:
            raise TableError("%s: '%s' is no per-core register of the map" % (core_field_table.where(line), name))
        fields.setdefault(match.group(1), []).append((core_field_table.where(line), match.group(1), bits, field, reset))

    for name, rows in fields.items():
        indexed = next(entry[2] for entry in entries if entry[1] == name)
        for index in (indices if indexed else [None]):
            label = "%s(%d)" % (name, index) if indexed else name
            register = next(item for item in registers if item.name == label)
            value = 0
            mask = 0
            for where, _, bits, field, reset in rows:
                high, low = bit_range(bits, where)
                width_mask = ((1 << (high - low + 1)) - 1) << low
                field_value = indexed_value(reset, indices, where)[indices.index(index) if indexed else 0]
                if width_mask & mask:
                    raise TableError("%s: field %s overlaps another field of %s" % (where, field, name))
                if field_value >> (high - low + 1):
                    raise TableError("%s: %s reset value %d does not fit bits %s" % (where, field, field_value, bits))
                mask |= width_mask
                value |= field_value << low
            if value != register.reset:
                raise TableError("%s: the fields of %s give 0x%08X, the map 0x%08X" % (
                    rows[0][0], label, value, register.reset))
            if register.access == "RW":
                register.writable = mask
    for register in registers:
        if register.access == "RW" and not register.writable:
            raise TableError("%s: %s is writable but has no field table" % (map_table.where(), register.name))
    return registers


# ============================================================================
# State registers of the specification
# ============================================================================

class Internal:
    """A state register of the specification. A reset of None marks a
    register without reset, which every reset must leave as it was."""

    def __init__(self, path, bits, domain, reset):
        self.path = path
        self.bits = bits
        self.domain = domain
        self.reset = reset


def internal_registers(path):
    every = read_tables(path)
    for table in every:
        if is_reset_table(table.header) and table.header not in KNOWN_HEADERS:
            raise TableError("%s: a reset table of an unknown form (%s)" % (table.where(), ", ".join(table.header)))
    tables = [table for table in every if table.header == INTERNAL_HEADER]
    if len(tables) != 1 or not tables[0].rows:
        raise TableError("%s: %d tables of state registers with their resets, not one" % (path, len(tables)))
    table = tables[0]
    registers = []
    for line, (name, bits, clock, reset) in table.rows:
        where = table.where(line)
        match = PATH.match(name)
        reset_match = re.match(r"^(fabric|core), (.+)$", reset)
        if match is None or not re.match(r"^\d+$", bits) or clock not in CLOCK_DOMAINS or \
                (reset_match is None and reset != "none"):
            raise TableError("%s: unparsed row '%s'" % (where, " ".join((name, bits, clock, reset))))
        if int(bits) > 32:
            raise TableError("%s: %s has %s bits, more than a 32-bit probe holds" % (where, match.group(1), bits))
        if reset_match is None:
            registers.append(Internal(match.group(1), int(bits), CLOCK_DOMAINS[clock], None))
            continue
        if CLOCK_DOMAINS[clock] != reset_match.group(1):
            raise TableError("%s: %s on %s is reset with the %s domain" % (where, match.group(1), clock,
                                                                         reset_match.group(1)))
        value = number(reset_match.group(2), where)
        if value >> int(bits):
            raise TableError("%s: reset value %s does not fit %s bits" % (where, reset_match.group(2), bits))
        registers.append(Internal(match.group(1), int(bits), reset_match.group(1), value))

    # The sentence before the table counts the flops of each clock, which
    # finds a row that is missing
    counts = re.findall(r"(\d+) flops on ``hclk`` and (\d+) on ``core_clk``", table.intro)
    if len(counts) != 1:
        raise TableError("%s: the paragraph before the table of state registers gives no flop count of each clock" %
                         table.where())
    for domain, count in zip(("fabric", "core"), counts[0]):
        listed = sum(register.bits for register in registers if register.domain == domain)
        if listed != int(count):
            raise TableError("%s: the table lists %d %s flops, the paragraph before it %s" % (
                table.where(), listed, domain, count))
    return registers
