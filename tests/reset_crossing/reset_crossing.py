#!/usr/bin/env python3
# ============================================================================
# reset_crossing.py : registers that sample an asynchronous fabric clear
# ============================================================================

import argparse
import collections
import copy
import json
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)

from elaborate import ElaborationError, read_command, rtl_files, run  # noqa: E402

SELFTEST = os.path.join(HERE, "selftest.sv")
SYNC_WRAPPER = "sync_2ff"
SYNC_FIRST_STAGE = "first_stage"

# Register and memory cells stay whole, so each keeps the name of the signal
# that it drives. Everything else is broken into single-bit gates.
KEPT_CELLS = ["$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
              "$meminit", "$meminit_v2"]

# Pins of the kept register cells: clock, asynchronous and synchronous, each
# with its width class (per bit, or one pin for the whole cell)
REGISTER_PINS = {
    "$dff":      {"clock": "CLK", "async": [], "sync": ["D"]},
    "$dffe":     {"clock": "CLK", "async": [], "sync": ["D", "EN"]},
    "$adff":     {"clock": "CLK", "async": ["ARST"], "sync": ["D"]},
    "$adffe":    {"clock": "CLK", "async": ["ARST"], "sync": ["D", "EN"]},
    "$aldff":    {"clock": "CLK", "async": ["ALOAD", "AD"], "sync": ["D"]},
    "$aldffe":   {"clock": "CLK", "async": ["ALOAD", "AD"], "sync": ["D", "EN"]},
    "$sdff":     {"clock": "CLK", "async": [], "sync": ["D", "SRST"]},
    "$sdffe":    {"clock": "CLK", "async": [], "sync": ["D", "EN", "SRST"]},
    "$sdffce":   {"clock": "CLK", "async": [], "sync": ["D", "EN", "SRST"]},
    "$dffsr":    {"clock": "CLK", "async": ["SET", "CLR"], "sync": ["D"]},
    "$dffsre":   {"clock": "CLK", "async": ["SET", "CLR"], "sync": ["D", "EN"]},
    "$dlatch":   {"clock": "EN", "async": [], "sync": ["D"]},
    "$adlatch":  {"clock": "EN", "async": ["ARST"], "sync": ["D"]},
    "$dlatchsr": {"clock": "EN", "async": ["SET", "CLR"], "sync": ["D"]},
    "$sr":       {"clock": None, "async": ["SET", "CLR"], "sync": []},
}

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_", "$_ORNOT_",
         "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Lists every register outside the fabric reset whose synchronous "
                                                 "inputs depend on a register that the fabric reset clears "
                                                 "asynchronously, and fails if there is one.")
    parser.add_argument("--rtl-dir", help="folder of the top's RTL files (default: the design's own paths)")
    parser.add_argument("--top", default="bfd_top")
    parser.add_argument("--files", nargs="+", help="sources in place of the design's RTL (with --top)")
    parser.add_argument("--define", action="append", default=[], help="macro for the sources (repeatable)")
    parser.add_argument("--fabric-reset", default="hresetn", help="input port of the fabric reset, active low")
    parser.add_argument("--release-clock", default="hclk",
                        help="clock on whose edges the system releases that reset, or 'none' (default hclk)")
    parser.add_argument("--tie", action="append", default=["test_mode=0", "scan_en=0"],
                        help="input port held at a value, PORT=0 or PORT=1 (functional mode by default)")
    parser.add_argument("--build", default="build/checks/reset_crossing")
    parser.add_argument("--no-selftest", action="store_true", help="skip the check's own cases")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


# ============================================================================
# Netlist
# ============================================================================

def elaborate(files, top, defines, directory):
    """The top flattened by the open synthesis tool, in its JSON form."""
    os.makedirs(directory, exist_ok=True)
    output = os.path.join(directory, "%s.json" % top)
    if os.path.exists(output):
        os.remove(output)
    kept = " ".join("-dont_map %s" % cell for cell in KEPT_CELLS)
    script = "; ".join([read_command(files, top, defines),
                        "hierarchy -top %s" % top,
                        "proc",
                        "flatten",
                        "techmap %s" % kept,
                        "opt_clean",
                        "write_json %s" % output])
    run(script, os.path.join(directory, "elaborate.log"))

    # The flattened top takes about 300 MB, so it is read once and removed.
    with open(output) as handle:
        design = json.load(handle)
    os.remove(output)
    if top not in design.get("modules", {}):
        raise CheckError("the elaborated netlist holds no module %s" % top)
    return design


MODULE_OF_FILE = {}


def source_module(src):
    """The module declared in the file of a src attribute."""
    path = src.split("|")[0].rsplit(":", 1)[0]
    if path not in MODULE_OF_FILE:
        name = None
        if os.path.exists(path):
            match = re.search(r"^\s*module\s+(\w+)", open(path).read(), re.M)
            name = match.group(1) if match else None
        MODULE_OF_FILE[path] = name
    return MODULE_OF_FILE[path]


class Netlist:

    def __init__(self, design, top, ties):
        module = design["modules"][top]
        self.cells = module["cells"]
        self.black_boxes = {name for name, body in design["modules"].items()
                            if name != top and (body.get("attributes", {}).get("blackbox") or not body.get("cells"))}
        self.inputs = {}
        self.outputs = set()
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.inputs[bit] = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                else:
                    self.outputs.add(bit)

        # A readable name for each bit, public names first and shortest path
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                if bit not in self.names or (label.count("."), len(label)) < (self.names[bit].count("."),
                                                                               len(self.names[bit])):
                    self.names[bit] = label

        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in GATES and kind not in REGISTER_PINS and kind not in KEPT_CELLS \
                    and kind not in self.black_boxes:
                raise CheckError("cell %s of unknown type %s" % (name, kind))
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError("cell %s (%s) gives no direction for pin %s" % (name, kind, pin))
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.readers[bit].append((name, pin, index))

        self.constant = {}
        for tie in ties:
            port, _, value = tie.partition("=")
            bits = module["ports"].get(port, {}).get("bits")
            if bits is None or value not in ("0", "1"):
                raise CheckError("cannot tie %s: no such input port or no value 0 or 1" % tie)
            for bit in bits:
                self.constant[bit] = int(value)
        self.propagate_constants()

    def value(self, bit):
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        return self.constant.get(bit)

    def gate_output(self, cell):
        """The constant output of a gate, or None."""
        pins = {pin: self.value(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        kind = cell["type"]
        if kind in ("$_MUX_", "$_NMUX_"):
            if pins["S"] is None:
                result = pins["A"] if pins["A"] is not None and pins["A"] == pins["B"] else None
            else:
                result = pins["B"] if pins["S"] else pins["A"]
            if result is not None and kind == "$_NMUX_":
                result = 1 - result
            return result
        a, b = pins.get("A"), pins.get("B")
        if kind == "$_BUF_":
            return a
        if kind == "$_NOT_":
            return None if a is None else 1 - a
        if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
            if kind == "$_ANDNOT_":
                b = None if b is None else 1 - b
            result = 0 if 0 in (a, b) else (1 if a == 1 and b == 1 else None)
            return result if result is None or kind != "$_NAND_" else 1 - result
        if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
            if kind == "$_ORNOT_":
                b = None if b is None else 1 - b
            result = 1 if 1 in (a, b) else (0 if a == 0 and b == 0 else None)
            return result if result is None or kind != "$_NOR_" else 1 - result
        if kind in ("$_XOR_", "$_XNOR_"):
            if a is None or b is None:
                return None
            return (a ^ b) if kind == "$_XOR_" else 1 - (a ^ b)
        if kind in ("$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"):
            values = [pins.get(pin) for pin in "ABCD" if pin in pins]
            if None in values:
                return None
            if kind == "$_AOI3_":
                return 1 - ((values[0] & values[1]) | values[2])
            if kind == "$_OAI3_":
                return 1 - ((values[0] | values[1]) & values[2])
            if kind == "$_AOI4_":
                return 1 - ((values[0] & values[1]) | (values[2] & values[3]))
            return 1 - ((values[0] | values[1]) & (values[2] | values[3]))
        raise CheckError("no rule for gate type %s" % kind)

    def masked(self, ties):
        """A view of the netlist with further bits held at a value."""
        view = copy.copy(self)
        view.constant = dict(self.constant)
        view.constant.update(ties)
        view.propagate_constants(ties)
        return view

    def propagate_constants(self, start=None):
        pending = collections.deque(self.constant if start is None else start)
        while pending:
            bit = pending.popleft()
            for name, _, _ in self.readers.get(bit, []):
                cell = self.cells[name]
                if cell["type"] not in GATES:
                    continue
                output = cell["connections"]["Y"][0]
                if isinstance(output, str) or output in self.constant:
                    continue
                result = self.gate_output(cell)
                if result is not None:
                    self.constant[output] = result
                    pending.append(output)

    def live_inputs(self, cell):
        """The input bits of a gate that can still move its output."""
        if self.value(cell["connections"]["Y"][0]) is not None:
            return []
        connections = cell["connections"]
        if cell["type"] in ("$_MUX_", "$_NMUX_"):
            select = self.value(connections["S"][0])
            if select is not None:
                return [connections["B" if select else "A"][0]]
        return [bits[0] for pin, bits in connections.items() if pin != "Y" and self.value(bits[0]) is None]

    def label(self, bit):
        return self.names.get(bit, "net %s" % bit)


# ============================================================================
# Registers
# ============================================================================

class Register:
    """One bit of a register, memory port or black-box input that samples on a clock."""

    def __init__(self, name, cell, kind, clock, async_bits, sync_bits, entry=False, output=None, module=None):
        self.name = name
        self.module = module
        self.output = output
        self.cell = cell
        self.kind = kind
        self.clock = clock
        self.async_bits = async_bits
        self.sync_bits = sync_bits
        self.entry = entry


def register_name(netlist, cell_name, cell, index, width):
    """The signal that the elaboration named the register cell after, else
    the name of its output bit."""
    if cell_name.startswith("$driver$"):
        base = cell_name[len("$driver$"):]
        return base if width == 1 else "%s[%d]" % (base, index)
    return netlist.label(cell["connections"]["Q"][index])


def registers(netlist):
    """Every register bit, memory port and black-box input, with the bits
    that it samples and, for register bits, those that reach it
    asynchronously."""
    found = []
    output_of = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in REGISTER_PINS:
            pins = REGISTER_PINS[kind]
            width = len(connections["Q"])
            module = source_module(cell.get("attributes", {}).get("src", ""))
            for index in range(width):
                def pick(pin):
                    bits = connections.get(pin, [])
                    return [] if not bits else [bits[index] if len(bits) == width else bits[0]]
                clock = pick(pins["clock"]) if pins["clock"] else []
                async_bits = [bit for pin in pins["async"] for bit in pick(pin)]
                sync_bits = [bit for pin in pins["sync"] for bit in pick(pin)]
                label = register_name(netlist, name, cell, index, width)
                entry = module == SYNC_WRAPPER and label.split("[")[0].endswith("." + SYNC_FIRST_STAGE)
                register = Register(label, name, kind, clock, async_bits, sync_bits, entry, connections["Q"][index],
                                    module)
                found.append(register)
                output_of[connections["Q"][index]] = register
        elif kind in ("$memwr", "$memwr_v2"):
            memory = cell["parameters"].get("MEMID", name).lstrip("\\")
            sync_bits = connections["ADDR"] + connections["DATA"] + connections["EN"]
            found.append(Register("%s (write port)" % memory, name, kind, connections["CLK"], [], sync_bits))
        elif kind in ("$memrd", "$memrd_v2"):
            if int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
                memory = cell["parameters"].get("MEMID", name).lstrip("\\")
                sync_bits = connections["ADDR"] + connections.get("EN", [])
                async_bits = connections.get("ARST", [])
                register = Register("%s (read port)" % memory, name, kind, connections["CLK"], async_bits, sync_bits)
                found.append(register)
                for bit in connections["DATA"]:
                    output_of[bit] = register
        elif kind in netlist.black_boxes:
            directions = cell["port_directions"]
            clocks = [bit for pin, bits in connections.items() if directions[pin] == "input" and "clk" in pin.lower()
                      for bit in bits]
            for pin, bits in connections.items():
                if directions[pin] != "input" or "clk" in pin.lower():
                    continue
                for index, bit in enumerate(bits):
                    label = "%s/%s" % (name, pin if len(bits) == 1 else "%s[%d]" % (pin, index))
                    found.append(Register(label, name, kind, clocks, [], [bit]))
    return found, output_of


def backward(netlist, start, stop):
    """Bits reached backward from start through gates and asynchronous memory
    reads. stop(bit) ends a branch and reports it."""
    parent = {bit: None for bit in start}
    pending = collections.deque(start)
    ends = []
    while pending:
        bit = pending.popleft()
        if isinstance(bit, str) or netlist.value(bit) is not None:
            continue
        if stop(bit):
            ends.append(bit)
            continue
        driver = netlist.driver.get(bit)
        if driver is None:
            continue
        cell = netlist.cells[driver[0]]
        if cell["type"] in GATES:
            inputs = netlist.live_inputs(cell)
        elif cell["type"] in ("$memrd", "$memrd_v2") and not int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
            inputs = cell["connections"]["ADDR"] + cell["connections"].get("EN", [])
        else:
            inputs = []
        for item in inputs:
            if item not in parent:
                parent[item] = bit
                pending.append(item)
    return ends, parent


class ResetSources:
    """The input ports that reach each register bit asynchronously, through
    gates and through the asynchronous pins of other registers."""

    def __init__(self, netlist, output_of):
        self.netlist = netlist
        self.output_of = output_of
        self.memo = {}

    def stop(self, bit):
        return bit in self.netlist.inputs or bit in self.output_of

    def ports(self, register, trail=()):
        key = id(register)
        if key in self.memo:
            return self.memo[key]
        if key in trail:
            return {}
        found = {}
        ends, parent = backward(self.netlist, register.async_bits, self.stop)
        for bit in ends:
            path = []
            step = bit
            while step is not None:
                path.append(step)
                step = parent[step]
            if bit in self.netlist.inputs:
                port = self.netlist.inputs[bit]
                found.setdefault(port, [self.netlist.inputs[bit], self.netlist.label(path[-1])])
            else:
                upstream = self.output_of[bit]
                for port, route in self.ports(upstream, trail + (key,)).items():
                    found.setdefault(port, route + [upstream.name, self.netlist.label(path[-1])])
        for port, route in found.items():
            found[port] = [step for index, step in enumerate(route) if index == 0 or step != route[index - 1]]
        self.memo[key] = found
        return found


def clock_ports(netlist, register):
    """The input ports that drive a register's clock, through gates and clock
    gates."""
    def stop(bit):
        return bit in netlist.inputs

    ports = set()
    pending = list(register.clock)
    seen = set()
    while pending:
        _, parent = backward(netlist, pending, stop)
        pending = []
        for bit in parent:
            if bit in seen:
                continue
            seen.add(bit)
            if bit in netlist.inputs:
                ports.add(netlist.inputs[bit])
            driver = netlist.driver.get(bit)
            if driver and netlist.cells[driver[0]]["type"] in netlist.black_boxes:
                cell = netlist.cells[driver[0]]
                pending += [item for pin, bits in cell["connections"].items()
                            if cell["port_directions"][pin] == "input" and "clk" in pin.lower() for item in bits]
    return sorted(ports)


# ============================================================================
# Check
# ============================================================================

def forward(netlist, start):
    """Every bit reached forward from start through gates and asynchronous
    memory reads, each mapped to the bit before it on its path."""
    parent = {start: None}
    pending = collections.deque([start])
    while pending:
        bit = pending.popleft()
        for name, pin, _ in netlist.readers.get(bit, []):
            cell = netlist.cells[name]
            if cell["type"] in GATES:
                output = cell["connections"]["Y"][0]
                if bit not in netlist.live_inputs(cell):
                    continue
                targets = [output]
            elif cell["type"] in ("$memrd", "$memrd_v2") and not int(cell["parameters"].get("CLK_ENABLE", "0"), 2):
                targets = cell["connections"]["DATA"]
            else:
                continue
            for target in targets:
                if not isinstance(target, str) and target not in parent:
                    parent[target] = bit
                    pending.append(target)
    return parent


def path_names(netlist, parent, bit):
    names = []
    while bit is not None:
        label = netlist.names.get(bit)
        if label and (not names or names[-1] != label):
            names.append(label)
        bit = parent[bit]
    return list(reversed(names))


def assertion_masks(netlist, found, fabric_bits, release_clock, clock_of):
    """The second stages of the synchronizers that carry the reset into the
    release clock, each with the value that it keeps for the first edges
    after the reset falls. Only a first stage whose input depends on the reset
    and is a constant while the reset is high counts."""
    if release_clock is None:
        return {}
    before = netlist.masked({bit: 1 for bit in fabric_bits})
    fabric = set(fabric_bits)
    second_stages = collections.defaultdict(list)
    for register in found:
        if register.module == SYNC_WRAPPER and not register.entry:
            for bit in register.sync_bits:
                second_stages[bit].append(register)

    masks = {}
    for register in found:
        if not register.entry or clock_of(register) != [release_clock]:
            continue
        ends, _ = backward(netlist, register.sync_bits, lambda bit: bit in netlist.inputs)
        if not fabric & set(ends):
            continue
        value = before.value(register.sync_bits[0])
        if value is None:
            continue
        for stage in second_stages.get(register.output, []):
            masks[stage.output] = (stage, value)
    return masks


def check(netlist, fabric_reset, release_clock=None):
    """Pairs of a register outside the reset and what it samples. A register
    on the release clock may see the reset's port only where the port's fall
    stays masked while that clock's synchronizers of the port still hold
    their value from before it. Every other register may see the port only
    through a synchronizer's first stage."""
    found, output_of = registers(netlist)
    resets = ResetSources(netlist, output_of)
    fabric_bits = [bit for bit, port in netlist.inputs.items() if port.split("[")[0] == fabric_reset]
    if not fabric_bits:
        raise CheckError("the top has no input port %s" % fabric_reset)

    clocks = {}

    def clock_of(register):
        key = tuple(bit for bit in register.clock if not isinstance(bit, str))
        if key not in clocks:
            clocks[key] = clock_ports(netlist, register)
        return clocks[key]

    sources = []
    samplers = {}
    entries = 0
    for register in found:
        ports = resets.ports(register) if register.async_bits else {}
        register.reset_ports = ports
        if fabric_reset in ports:
            if register.kind in REGISTER_PINS:
                sources.append(register)
        elif register.entry:
            entries += 1
        else:
            for bit in register.sync_bits:
                if not isinstance(bit, str):
                    samplers.setdefault(bit, []).append(register)

    masks = assertion_masks(netlist, found, fabric_bits, release_clock, clock_of)
    masked = netlist.masked({bit: value for bit, (_, value) in masks.items()})

    pairs = collections.OrderedDict()

    def collect(source, start, view, judged, note):
        parent = forward(view, start)
        for bit in parent:
            for sampler in samplers.get(bit, []):
                if not judged(sampler):
                    continue
                source_name = source.name if source else netlist.inputs[start]
                key = (sampler.name, source_name)
                if key not in pairs:
                    pairs[key] = (sampler, source, path_names(netlist, parent, bit), note)
        return parent

    def on_release_clock(register):
        return release_clock is not None and clock_of(register) == [release_clock]

    for source in sources:
        collect(source, source.output, netlist, lambda sampler: True, None)

    # The port itself: its rise is an edge of the release clock, so only its
    # fall counts there, while the masks still hold.
    unmasked = set()
    for bit in fabric_bits:
        parent = collect(None, bit, netlist, lambda sampler: not on_release_clock(sampler), None)
        unmasked |= {sampler.name for reached in parent for sampler in samplers.get(reached, [])
                     if on_release_clock(sampler)}
        note = "while %s" % " and ".join("%s is %d" % (stage.name, value)
                                         for stage, value in masks.values()) if masks else None
        collect(None, bit, masked, on_release_clock, note)
    still = {name for (name, _), (_, source, _, _) in pairs.items() if source is None}
    masked_only = {register_base(name) for name in unmasked - still}
    return found, sources, samplers, entries, pairs, masks, masked_only


def register_base(name):
    """A register's name without its bit, array elements folded."""
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\[\d+\]$", "", name))


def report(netlist, found, sources, samplers, entries, pairs, fabric_reset):
    """Lines for each violating pair of registers, bits folded."""
    grouped = collections.OrderedDict()
    for (sampler_name, source_name), (sampler, source, path, note) in pairs.items():
        key = (register_base(sampler_name), register_base(source_name))
        entry = grouped.setdefault(key, {"sampler": sampler, "source": source, "path": path, "note": note,
                                         "bits": set()})
        entry["bits"].add(sampler_name)

    lines = []
    for (sampler_name, source_name), entry in sorted(grouped.items(), key=lambda item: (item[0][1], item[0][0])):
        sampler = entry["sampler"]
        source = entry["source"]
        sampler_reset = ", ".join(sorted(sampler.reset_ports)) or "none"
        clocks = ", ".join(clock_ports(netlist, sampler)) or "no clock"
        if source is None:
            reset_path = fabric_reset + " used as data"
            if entry["note"]:
                reset_path += ", its fall not masked " + entry["note"]
        else:
            reset_path = " > ".join(source.reset_ports[fabric_reset])
        via = " through " + " > ".join(entry["path"][1:-1][-3:]) if len(entry["path"]) > 2 else ""
        bits = len(entry["bits"])
        lines.append("  %s (%s, reset %s, %d bit%s) samples %s%s; reset path %s" % (
            sampler_name, clocks, sampler_reset, bits, "" if bits == 1 else "s", source_name, via, reset_path))
    return lines, len(grouped)


def run_check(files, top, defines, fabric_reset, ties, directory, release_clock=None):
    started = time.perf_counter()
    design = elaborate(files, top, defines, directory)
    netlist = Netlist(design, top, ties)
    found, sources, samplers, entries, pairs, masks, masked_only = check(netlist, fabric_reset, release_clock)
    lines, count = report(netlist, found, sources, samplers, entries, pairs, fabric_reset)
    sampler_registers = {register_base(register.name) for owners in samplers.values() for register in owners}
    figures = {
        "pairs": count,
        "sources": len({register_base(register.name) for register in sources}),
        "samplers": len(sampler_registers),
        "entries": entries,
        "registers": len(found),
        "masks": sorted("%s=%d" % (stage.name, value) for stage, value in masks.values()),
        "masked": sorted(masked_only),
        "seconds": time.perf_counter() - started,
    }
    return lines, figures


SELFTEST_CASES = [
    # define             register that must be listed alone, and what it samples
    ("BAD_PATH",         "bad_sample_q", "flag_q"),
    ("UNMASKED_PATH",    "unmasked_q", "hresetn"),
    ("CORE_MASKED_PATH", "core_masked_q", "hresetn"),
]


def selftest(directory, fabric_reset, ties, release_clock):
    """The check on a small input with one flawed path at a time, each of
    which must be listed alone, and on the same input with none."""
    files = [SELFTEST, os.path.join(REPO, "rtl", "sync_2ff.sv")]
    top = "reset_crossing_selftest"
    problems = []
    counts = []
    for define, register, source in SELFTEST_CASES:
        lines, figures = run_check(files, top, [define], fabric_reset, ties, os.path.join(directory, define.lower()),
                                   release_clock)
        counts.append(figures["pairs"])
        if figures["pairs"] != 1 or not any(line.strip().startswith(register + " ") and
                                            " samples %s;" % source in line for line in lines):
            problems.append("the input with %s gave %d pairs, not %s from %s alone" % (
                define, figures["pairs"], register, source))

    _, clean = run_check(files, top, [], fabric_reset, ties, os.path.join(directory, "clean"), release_clock)
    if clean["pairs"] != 0:
        problems.append("the clean input gave %d pairs" % clean["pairs"])
    if clean["sources"] < 1 or clean["samplers"] < 3 or clean["entries"] < 3:
        problems.append("the clean input showed %d sources, %d samplers and %d synchronizer entries" % (
            clean["sources"], clean["samplers"], clean["entries"]))
    if clean["masks"] != ["u_assert_sync.q=1"] or clean["masked"] != ["masked_q"]:
        problems.append("the clean input masked the fall with %s for %s, not u_assert_sync.q=1 for masked_q" % (
            ", ".join(clean["masks"]) or "nothing", ", ".join(clean["masked"]) or "no register"))
    return problems, counts, clean


def main():
    args = arguments()
    os.chdir(REPO)
    directory = os.path.abspath(args.build)
    os.makedirs(directory, exist_ok=True)
    release_clock = None if args.release_clock == "none" else args.release_clock
    try:
        if not args.no_selftest:
            problems, counts, clean = selftest(os.path.join(directory, "selftest"), args.fabric_reset, args.tie,
                                               release_clock)
            if problems:
                print("FAIL reset_crossing: self-test, %s" % "; ".join(problems))
                return 1
            print("  self-test: flawed inputs %s pair each, clean input %d pairs" % (
                ", ".join(str(count) for count in counts), clean["pairs"]))
        if args.files:
            files, subject = args.files, "%s in %s" % (args.top, " ".join(args.files))
        else:
            files = rtl_files(args.rtl_dir)
            subject = "RTL of %s%s" % (args.top, " in %s" % args.rtl_dir if args.rtl_dir else "")
        lines, figures = run_check(files, args.top, args.define, args.fabric_reset, args.tie, directory,
                                   release_clock)
        if not figures["sources"] or not figures["samplers"]:
            raise CheckError("nothing to check: %d registers cleared by %s, %d outside it" % (
                figures["sources"], args.fabric_reset, figures["samplers"]))
    except (CheckError, ElaborationError, OSError, KeyError, ValueError) as error:
        print("FAIL reset_crossing: %s" % error)
        return 1

    for line in lines:
        print(line)
    if release_clock is None:
        release = "no release clock"
    elif figures["masks"]:
        release = "%d registers on %s reached only by the masked fall of %s (%s)" % (
            len(figures["masked"]), release_clock, args.fabric_reset, ", ".join(figures["masks"]))
    else:
        release = "no synchronizer of %s on %s to mask its fall" % (args.fabric_reset, release_clock)
    summary = "%d register bits and sampled ports, %d registers cleared by %s asynchronously, %d registers and " \
              "ports outside it, %d synchronizer first stages set aside, %s, %.0f s" % (
                  figures["registers"], figures["sources"], args.fabric_reset, figures["samplers"], figures["entries"],
                  release, figures["seconds"])
    if figures["pairs"]:
        print("FAIL reset_crossing: %d pairs of a register outside the fabric reset and %s or a register that it "
              "clears asynchronously on %s (%s)" % (figures["pairs"], args.fabric_reset, subject, summary))
        return 1
    print("PASS reset_crossing: no register outside the fabric reset samples an asynchronous change of %s on %s (%s)"
          % (args.fabric_reset, subject, summary))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL reset_crossing: crashed, %s %s" % (type(error).__name__, error))
        sys.exit(1)
