# ============================================================================
# chains.py : scan chains traced through a netlist
# ============================================================================

import re

from netlist import NetlistError, bits_of, cell_outputs, model_cell

SCAN_FLOP   = re.compile(r"^SDF[HL]x")
MUXED_FLOP  = re.compile(r"^DFFASRHQN")
ANY_FLOP    = re.compile(r"^(SDF[HL]x|DFF|ASYNC_DFF)")
LATCH       = re.compile(r"^(DHL|DLL)x")
BUFFER      = re.compile(r"^(BUF|HB)")
INVERTER    = re.compile(r"^(INV|CKINV)")
CLOCK_GATE  = re.compile(r"^ICGx")
CHAIN_LIMIT = 800


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting = 0
        self.error = None

    def __len__(self):
        return len(self.flops)


class Level:
    """One module of a netlist with its drivers, loads and chains."""

    def __init__(self, modules, name, outputs=None):
        if name not in modules:
            raise NetlistError("module %s is not in the netlist" % name)
        self.modules = modules
        self.module = modules[name]
        self.outputs = outputs if outputs is not None else cell_outputs()
        self.children = {}
        self.drivers = {}
        self.pins = {}
        self.cells = {}
        self.build()

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def build(self):
        module = self.module
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = ("port", port, bit)
        for left, right in module.assigns:
            for target, source in zip(bits_of(module, left), bits_of(module, right)):
                self.drivers[target] = ("assign", source)
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            child = self.modules.get(cell)
            for pin, expression in pins.items():
                if expression is None:
                    continue
                nets = bits_of(module, expression)
                if child is not None:
                    pin_bits = child.port_bits(pin)
                    is_output = child.directions.get(pin) == "output"
                else:
                    pin_bits = [(pin, None)] if len(nets) == 1 else [(pin, index) for index in range(len(nets) - 1, -1, -1)]
                    is_output = pin in self.outputs.get(model_cell(cell), ())
                for pin_bit, net in zip(pin_bits, nets):
                    self.pins[(name, pin_bit)] = net
                    if is_output and net[0] != "const":
                        self.drivers[net] = ("cell", name, pin_bit)

    def input_net(self, instance, pin, index=None):
        net = self.pins.get((instance, (pin, index)))
        if net is None:
            raise NetlistError("%s has no net on %s" % (instance, pin))
        return net

    def flops(self):
        names = []
        for cell, name, _ in self.module.instances:
            if ANY_FLOP.match(cell):
                names.append(name)
        return names

    def latches(self):
        return [name for cell, name, _ in self.module.instances if LATCH.match(cell)]

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------

    def trace(self, index, child_chains):
        """Walk chain `index` back from its scan_out bit to a scan_in bit."""
        chain = Chain(index)
        net = ("scan_out", index)
        reversed_flops = []
        for _ in range(1_000_000):
            driver = self.drivers.get(net)
            if driver is None:
                chain.error = "net %s has no driver" % format_net(net)
                break
            if driver[0] == "port":
                if driver[2] != ("scan_in", index):
                    chain.error = "starts at port %s, not scan_in[%d]" % (format_net(driver[2]), index)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin_bit = driver
            cell = self.cells[instance]
            if cell in self.modules:
                if pin_bit[0] != "scan_out":
                    chain.error = "passes %s pin %s" % (instance, format_net(pin_bit))
                    break
                inner = child_chains[cell][pin_bit[1]]
                reversed_flops.extend(instance + "/" + flop for flop in reversed(inner.flops))
                chain.inverting ^= inner.inverting
                net = self.input_net(instance, "scan_in", pin_bit[1])
            elif SCAN_FLOP.match(cell):
                reversed_flops.append(instance)
                chain.inverting ^= 1 if pin_bit[0] == "QN" else 0
                net = self.input_net(instance, "SI")
            elif MUXED_FLOP.match(cell):
                reversed_flops.append(instance)
                chain.inverting ^= 1
                # Repair may have buffered the mux output
                mux = self.drivers.get(self.input_net(instance, "D"))
                while mux is not None and mux[0] == "cell" and BUFFER.match(self.cells[mux[1]]):
                    mux = self.drivers.get(self.input_net(mux[1], "A"))
                if mux is None or mux[0] != "cell" or mux[1] != instance + "_scan_mux":
                    chain.error = "%s has no scan mux on D" % instance
                    break
                net = self.input_net(mux[1], "B1")
            elif BUFFER.match(cell):
                net = self.input_net(instance, "A")
            elif INVERTER.match(cell):
                chain.inverting ^= 1
                net = self.input_net(instance, "A")
            else:
                chain.error = "passes %s (%s)" % (instance, cell)
                break
            if net[0] == "const":
                chain.error = "tied to a constant at %s" % instance
                break
        else:
            chain.error = "does not end"
        chain.flops = list(reversed(reversed_flops))
        return chain

    # ------------------------------------------------------------------------
    # Clock roots
    # ------------------------------------------------------------------------

    def clock_source(self, net):
        """The port, or else the cell, that drives a net through the clock tree"""
        for _ in range(10000):
            if net[0] == "const":
                return ("cell", "a constant")
            driver = self.drivers.get(net)
            if driver is None:
                return ("cell", "undriven net %s" % format_net(net))
            if driver[0] == "port":
                return ("port", driver[2][0])
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, _ = driver
            cell = self.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.input_net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.input_net(instance, "CLK")
            else:
                return ("cell", "%s (%s)" % (instance, cell))
        return ("cell", "a loop")

    def clock_of(self, flop, child_levels=None):
        """Clock port of a flop, one of a partition copy's traced into this level"""
        if "/" not in flop:
            return self.clock_source(self.input_net(flop, "CLK"))
        instance, inner = flop.split("/", 1)
        kind, name = child_levels[self.cells[instance]].clock_of(inner)
        if kind != "port":
            return (kind, "%s/%s" % (instance, name))
        return self.clock_source(self.input_net(instance, name))

    def chains(self, child_chains=None):
        count = len(self.module.port_bits("scan_out"))
        return [self.trace(index, child_chains or {}) for index in range(count)]


def format_net(net):
    return net[0] if net[1] is None else "%s[%d]" % net
