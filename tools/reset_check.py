#!/usr/bin/env python3
# ============================================================================
# reset_check.py : resets of one domain reaching another domain's registers
# ============================================================================
"""Report every register that a reset of another clock domain reaches
without passing a synchronizer of the register's own clock.

The input is a flattened Yosys netlist (JSON) of generic cells, with a black
box for each ECP5 primitive, and a domain table of lines 'clock DOMAIN NET',
'reset DOMAIN NET', 'root NET' and 'device NET'. The rules are these.

Clock: a register's clock net is followed back through edge clock
synchronizers and global buffers (ECLKSYNCB, DCCA) to a PLL or divider
output or a top-level input, its source. A table clock line names a net
whose source is the clock of that domain. Two lines with one domain name
make one domain, which the table does only where the clock plan makes the
clocks synchronous. Both edges of a clock belong to its domain.

Reset: a reset synchronizer is a chain of two or more flip-flops on one
clock, all set or cleared by one asynchronous control to one value, whose
first stage loads the opposite constant and whose later stages each load
the stage before. Its last stage is a reset of the domain of its clock. The
root (rst_osc in the design) is asserted only with the full device and must
reach the asynchronous control of every table reset. A device reset is
asserted only with the full device too, as the clock and reset plan says.

Reach: a reset reaches a net through combinational logic, and through the
asynchronous set, clear or load of a flip-flop to its output, because that
output follows the reset at any instant. It never passes a clock edge. The
root and device resets count only at an asynchronous control, where their
release would fall at the phase of another clock, and they do not pass a
reset synchronizer.

Violation: a register input that a reset of another domain reaches: data,
enable, synchronous reset or asynchronous control. Before mapping, enables
and synchronous resets are multiplexers in front of the data input. The data
input of the first stage of a level synchronizer is exempt, that is of a
flip-flop whose output drives only data inputs of flip-flops of its own
domain. Memory write ports, clocked read ports and the ECP5 gearing
primitives are registers too, and the control pins of a delay element count
in the clock of the gearing that takes its output. The control inputs of
PLLs, edge clock synchronizers and dividers are not checked.

The check cannot run, and fails, when a table line or net is wrong, two
domains share a source, a table domain clocks nothing, a register's clock
cannot be traced or is not in the table, a table reset is not the output of
a reset synchronizer of its domain, the root does not assert every table
reset, or a cell type is unknown.
"""

import argparse
import json
import sys
from collections import defaultdict, deque

# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

FLIP_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
              "$sdffce", "$dffsr", "$dffsre"}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
ARITHMETIC = {"$add", "$sub", "$neg"}
WHOLE = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_and", "$logic_or",
         "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$mul", "$div", "$mod",
         "$divfloor", "$modfloor", "$pow", "$demux", "$lut", "$sop", "$alu", "$lcu", "$fa",
         "$macc"}
SELECTORS = {"$mux", "$pmux", "$bwmux", "$bmux", "$tribuf"}
MEMORY = {"$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

# Clock sources and clock buffers among the ECP5 primitives
CLOCK_SOURCES = {"EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "REFCLK", "CLKINTFB"},
                 "CLKDIVF": {"CDIVX"}}
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKI", "ECLKO"), "DCCA": ("CLKI", "CLKO")}

# Cells without hardware
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}

# Sampled pins of the registered primitives: pin, kind, clock pin
PRIMITIVE_PINS = {
    "IDDRX2F": [("ALIGNWD", "data", "SCLK"), ("RST", "async", "SCLK"), ("D", "data", "ECLK")],
    "ODDRX1F": [("D0", "data", "SCLK"), ("D1", "data", "SCLK"), ("RST", "async", "SCLK")],
}

# Paths through primitives: inputs, outputs
PRIMITIVE_PATHS = {
    "IDDRX2F": [({"RST"}, {"Q0", "Q1", "Q2", "Q3"})],
    "ODDRX1F": [({"RST"}, {"Q"})],
    "DELAYF":  [({"A"}, {"Z"}), ({"LOADN", "MOVE", "DIRECTION"}, {"CFLAG"})],
    "EHXPLLL": [({"RST", "STDBY"}, {"LOCK", "INTLOCK"})],
    "ECLKSYNCB": [],
    "DCCA": [],
    "CLKDIVF": [],
}

# Clock-less control pins judged in the clock of the register fed by an output
BORROWED_PINS = {"DELAYF": (["LOADN", "MOVE", "DIRECTION"], "Z", "IDDRX2F", "D", "SCLK")}


class CannotRun(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    text = str(value)
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    raise CannotRun(f"parameter {name} of {cell['type']} is not a number: {text}")


def parameter_bits(cell, name, width):
    text = str(cell["parameters"].get(name, ""))
    text = text.rjust(width, "0")
    return [text[len(text) - 1 - i] for i in range(width)]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise CannotRun(f"module {top} is not in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = defaultdict(list)
        self.nets = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                self.nets[name] = net["bits"]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((bool(net.get("hide_name")), name, index,
                                            len(net["bits"])))

        unknown = sorted({cell["type"] for cell in self.cells.values()
                          if not self.known(cell["type"])})
        if unknown:
            raise CannotRun("unknown cell types: " + " ".join(unknown))

        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                output = self.is_output(cell, pin, directions)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if output:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    @staticmethod
    def known(kind):
        return (kind in FLIP_FLOPS or kind in BITWISE or kind in ARITHMETIC or kind in WHOLE
                or kind in SELECTORS or kind in MEMORY or kind in PRIMITIVE_PATHS
                or kind in IGNORED)

    @staticmethod
    def is_output(cell, pin, directions):
        if pin in directions:
            return directions[pin] == "output"
        kind = cell["type"]
        if kind in FLIP_FLOPS:
            return pin == "Q"
        if kind in ("$memrd", "$memrd_v2"):
            return pin == "DATA"
        if kind in ("$alu",):
            return pin in ("X", "Y", "CO")
        if kind in ("$lcu",):
            return pin == "CO"
        if kind in ("$fa",):
            return pin in ("X", "Y")
        return pin == "Y"

    def name_of(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.name_of_bits([bit])

    def register_name(self, cell_name, bits):
        # Flip-flops are named after the variable or array element they hold
        if not cell_name.startswith("$driver$"):
            return self.name_of_bits(bits)
        variable = cell_name[len("$driver$"):]
        if variable in self.nets:
            return self.name_of_bits(bits, prefer=variable)
        return variable

    def name_of_bits(self, bits, prefer=None):
        # Group bits under their best common name as name[high:low] runs
        groups = defaultdict(list)
        for bit in bits:
            choices = sorted(self.names.get(bit, []),
                             key=lambda n: (n[1] != prefer, n[0], n[1].count("."), len(n[1])))
            if not choices:
                groups[f"net {bit}"].append(None)
                continue
            hidden, name, index, width = choices[0]
            groups[name].append(index if width > 1 else None)
        parts = []
        for name, indices in sorted(groups.items()):
            if None in indices:
                parts.append(name)
                continue
            indices = sorted(set(indices))
            runs = []
            start = previous = indices[0]
            for index in indices[1:] + [None]:
                if index is not None and index == previous + 1:
                    previous = index
                    continue
                runs.append(f"{previous}:{start}" if previous != start else f"{start}")
                if index is not None:
                    start = previous = index
            parts.append(f"{name}[{','.join(reversed(runs))}]")
        return " ".join(parts)


# ----------------------------------------------------------------------------
# Combinational reach of one input bit
# ----------------------------------------------------------------------------

def combinational_outputs(cell, pin, index):
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE or kind in ARITHMETIC:
        outputs = connections["Y"]
        width = parameter(cell, f"{pin}_WIDTH", len(connections[pin]))
        signed = parameter(cell, "A_SIGNED") and (kind in ("$not", "$pos", "$buf", "$neg")
                                                  or parameter(cell, "B_SIGNED"))
        if kind in ARITHMETIC:
            return outputs[index:]
        reach = outputs[index:index + 1]
        if signed and index == width - 1:
            reach = outputs[index:]
        return reach
    if kind == "$mux" or kind == "$bwmux":
        outputs = connections["Y"]
        if pin == "S" and kind == "$mux":
            return outputs
        return outputs[index:index + 1]
    if kind == "$pmux" or kind == "$bmux":
        outputs = connections["Y"]
        if pin == "S":
            return outputs
        width = len(outputs)
        return outputs[index % width:index % width + 1]
    if kind == "$tribuf":
        outputs = connections["Y"]
        return outputs if pin == "EN" else outputs[index:index + 1]
    outputs = []
    for out_pin, bits in connections.items():
        if Netlist.is_output(cell, out_pin, cell.get("port_directions", {})):
            outputs.extend(bits)
    return outputs


# ----------------------------------------------------------------------------
# Registers: one entry per sampled input group
# ----------------------------------------------------------------------------

class Register:
    """A flip-flop cell, memory port or registered primitive."""

    def __init__(self, name, kind, clock_bit, pins, asynchronous, outputs):
        self.name = name
        self.kind = kind
        self.clock_bit = clock_bit
        self.pins = pins                  # pin label -> (kind, bits, clock bit)
        self.asynchronous = asynchronous  # input bit -> output bits it reaches at once
        self.outputs = outputs
        self.domain = None


def registers_of(netlist):
    registers = {}
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in FLIP_FLOPS:
            clock = connections["CLK"][0]
            q = connections["Q"]
            pins = {"D": ("data", connections["D"], clock)}
            asynchronous = {}
            if "EN" in connections:
                pins["EN"] = ("enable", connections["EN"], clock)
            if "SRST" in connections:
                pins["SRST"] = ("sync reset", connections["SRST"], clock)
            for whole in ("ARST", "ALOAD"):
                if whole in connections:
                    pins[whole] = ("async", connections[whole], clock)
                    for bit in connections[whole]:
                        asynchronous.setdefault(bit, []).extend(q)
            for each in ("AD", "SET", "CLR"):
                if each in connections:
                    pins[each] = ("async", connections[each], clock)
                    for index, bit in enumerate(connections[each]):
                        asynchronous.setdefault(bit, []).append(q[index])
            registers[name] = Register(name, kind, clock, pins, asynchronous, q)
        elif kind in ("$memwr", "$memwr_v2"):
            if not parameter(cell, "CLK_ENABLE"):
                raise CannotRun(f"memory write port {name} has no clock")
            clock = connections["CLK"][0]
            pins = {pin: ("data" if pin != "EN" else "enable", connections[pin], clock)
                    for pin in ("ADDR", "DATA", "EN")}
            registers[name] = Register(name, kind, clock, pins, {}, [])
        elif kind in ("$memrd", "$memrd_v2") and parameter(cell, "CLK_ENABLE"):
            clock = connections["CLK"][0]
            data = connections["DATA"]
            pins = {"ADDR": ("data", connections["ADDR"], clock),
                    "EN": ("enable", connections["EN"], clock)}
            asynchronous = {}
            if "SRST" in connections:
                pins["SRST"] = ("sync reset", connections["SRST"], clock)
            if "ARST" in connections:
                pins["ARST"] = ("async", connections["ARST"], clock)
                for bit in connections["ARST"]:
                    asynchronous.setdefault(bit, []).extend(data)
            registers[name] = Register(name, kind, clock, pins, asynchronous, data)
        elif kind in PRIMITIVE_PINS:
            pins = {}
            clock = None
            for pin, pin_kind, clock_pin in PRIMITIVE_PINS[kind]:
                clock_bit = connections.get(clock_pin, ["x"])[0]
                clock = clock if clock is not None else clock_bit
                pins[pin] = (pin_kind, connections.get(pin, []), clock_bit)
            asynchronous = {}
            outputs = []
            for inputs, reached in PRIMITIVE_PATHS[kind]:
                for pin in inputs:
                    for bit in connections.get(pin, []):
                        for out_pin in reached:
                            asynchronous.setdefault(bit, []).extend(connections.get(out_pin, []))
                for out_pin in reached:
                    outputs.extend(connections.get(out_pin, []))
            registers[name] = Register(name, kind, clock, pins, asynchronous, outputs)
    return registers


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def trace_clock(netlist, bit):
    """Follow a clock net back to its source: ('port', name, index) or a
    primitive output (cell, pin, index). None when it cannot be traced."""
    for _ in range(16):
        if not isinstance(bit, int) or bit not in netlist.driver:
            return None
        source = netlist.driver[bit]
        if source[0] == "port":
            return source
        cell = netlist.cells[source[0]]
        kind = cell["type"]
        if kind in CLOCK_SOURCES and source[1] in CLOCK_SOURCES[kind]:
            return source
        if kind in CLOCK_BUFFERS and source[1] == CLOCK_BUFFERS[kind][1]:
            bit = cell["connections"][CLOCK_BUFFERS[kind][0]][0]
            continue
        return None
    return None


def source_text(netlist, source, bit):
    if source is None:
        return f"{netlist.name_of(bit)} (driven by logic or nothing)"
    if source[0] == "port":
        return f"input {source[1]}"
    return f"{source[0]}.{source[1]}"


# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

def flip_flop_bits(netlist):
    """Per bit of every flip-flop with an asynchronous reset or load: clock,
    control, the value it sets, D and Q."""
    bits = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in ("$adff", "$aldff"):
            continue
        connections = cell["connections"]
        width = len(connections["Q"])
        if kind == "$adff":
            control = connections["ARST"][0]
            polarity = parameter(cell, "ARST_POLARITY", 1)
            values = parameter_bits(cell, "ARST_VALUE", width)
        else:
            control = connections["ALOAD"][0]
            polarity = parameter(cell, "ALOAD_POLARITY", 1)
            values = [str(bit) for bit in connections["AD"]]
        for index in range(width):
            bits.append({"cell": name, "clock": connections["CLK"][0],
                         "control": (control, polarity), "value": values[index],
                         "d": connections["D"][index], "q": connections["Q"][index]})
    return bits


def reset_synchronizers(netlist):
    """Chains of two or more stages; returns output bit -> (clock bit, control bit, stages)."""
    bits = [entry for entry in flip_flop_bits(netlist) if entry["value"] in ("0", "1")]
    by_d = defaultdict(list)
    for entry in bits:
        by_d[entry["d"]].append(entry)
    chains = {}
    for first in bits:
        if first["d"] not in ("0", "1") or first["d"] == first["value"]:
            continue
        stages = [first]
        while True:
            following = [entry for entry in by_d.get(stages[-1]["q"], [])
                         if entry["clock"] == first["clock"] and entry["control"] == first["control"]
                         and entry["value"] == first["value"]]
            if len(following) != 1 or following[0] in stages:
                break
            stages.append(following[0])
        if len(stages) >= 2:
            chains[stages[-1]["q"]] = (first["clock"], first["control"][0], stages)
    return chains


# ----------------------------------------------------------------------------
# Domain table
# ----------------------------------------------------------------------------

def read_table(path):
    clocks, resets, devices, root = [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "clock" and len(words) == 3:
                clocks.append((words[1], words[2]))
            elif words[0] == "reset" and len(words) == 3:
                resets.append((words[1], words[2]))
            elif words[0] == "device" and len(words) == 2:
                devices.append(words[1])
            elif words[0] == "root" and len(words) == 2 and root is None:
                root = words[1]
            else:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not clocks or not resets or root is None:
        raise CannotRun(f"{path}: clock, reset and root lines are all required")
    return clocks, resets, devices, root


def net_bit(netlist, name):
    bits = netlist.nets.get(name)
    if bits is None or len(bits) != 1 or not isinstance(bits[0], int):
        raise CannotRun(f"table net {name} is not a one-bit net of the top level")
    return bits[0]


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def propagate(netlist, registers, seeds, hop):
    """Forward reach of labelled bits. seeds: bit -> mask. hop(register, mask)
    gives the part of a mask that passes an asynchronous input."""
    reach = defaultdict(int)
    queue = deque()
    for bit, mask in seeds.items():
        reach[bit] |= mask
        queue.append(bit)
    while queue:
        bit = queue.popleft()
        mask = reach[bit]
        for cell_name, pin, index in netlist.loads.get(bit, []):
            if cell_name == "port":
                continue
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            if cell_name in registers:
                register = registers[cell_name]
                passed = hop(register, mask)
                targets = register.asynchronous.get(bit, []) if passed else []
            elif kind in ("$memrd", "$memrd_v2"):
                passed = mask
                targets = cell["connections"]["DATA"] if pin in ("ADDR", "EN") else []
            elif kind in MEMORY or kind in FLIP_FLOPS or kind in IGNORED:
                continue
            elif kind in PRIMITIVE_PATHS:
                passed = mask
                targets = []
                for inputs, outputs in PRIMITIVE_PATHS[kind]:
                    if pin in inputs:
                        for out_pin in outputs:
                            targets.extend(cell["connections"].get(out_pin, []))
            else:
                passed = mask
                targets = combinational_outputs(cell, pin, index)
            for target in targets:
                if isinstance(target, int) and reach[target] | passed != reach[target]:
                    reach[target] |= passed
                    queue.append(target)
    return reach


def backward_sources(netlist, registers, reach, bits, label_mask, own, limit=3):
    """Nearest register outputs or label sources carrying the label behind some bits."""
    found = []
    seen = set(own)
    queue = deque(bit for bit in bits if isinstance(bit, int))
    while queue and len(found) < limit:
        bit = queue.popleft()
        if bit in seen or not reach.get(bit, 0) & label_mask:
            continue
        seen.add(bit)
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            found.append(netlist.name_of(bit))
            continue
        cell = netlist.cells[driver[0]]
        if driver[0] in registers or cell["type"] in FLIP_FLOPS:
            name = netlist.name_of(bit)
            if name not in found:
                found.append(name)
            continue
        for pin, pin_bits in cell["connections"].items():
            if not Netlist.is_output(cell, pin, cell.get("port_directions", {})):
                queue.extend(b for b in pin_bits if isinstance(b, int))
    return found


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def memory_port_name(cell):
    memory = str(cell["parameters"].get("MEMID", "memory")).lstrip("\\")
    return f"{memory} write port {parameter(cell, 'PORTID')}"


def check(netlist_path, table_path, top, list_path):
    netlist = Netlist(netlist_path, top)
    clocks, table_resets, devices, root_name = read_table(table_path)
    registers = registers_of(netlist)

    # Domains from the table
    domain_of_source = {}
    domain_nets = defaultdict(list)
    for domain, net in clocks:
        bit = net_bit(netlist, net)
        source = trace_clock(netlist, bit)
        if source is None:
            raise CannotRun(f"clock {domain} ({net}) cannot be traced: "
                            + source_text(netlist, None, bit))
        key = (source[0], source[1], source[2])
        if key in domain_of_source and domain_of_source[key] != domain:
            raise CannotRun(f"clocks {domain_of_source[key]} and {domain} share the source "
                            + source_text(netlist, source, bit))
        domain_of_source[key] = domain
        domain_nets[domain].append(net)

    def domain_of_clock(bit, owner):
        source = trace_clock(netlist, bit)
        if source is None:
            raise CannotRun(f"clock of {owner} cannot be traced: {source_text(netlist, None, bit)}")
        key = (source[0], source[1], source[2])
        if key not in domain_of_source:
            raise CannotRun(f"clock of {owner} is {source_text(netlist, source, bit)}, "
                            "which is no clock of the table")
        return domain_of_source[key]

    # Clock of every register and of each of its sampled pins
    clocked = defaultdict(set)
    pin_domain = {}
    for name, register in registers.items():
        label = netlist.name_of_bits(register.outputs) if register.outputs else name
        register.domain = domain_of_clock(register.clock_bit, label)
        for pin, (kind, bits, clock_bit) in register.pins.items():
            pin_domain[(name, pin)] = domain_of_clock(clock_bit, f"{label} pin {pin}")
            clocked[pin_domain[(name, pin)]].add(name)

    borrowed = []
    for name, cell in netlist.cells.items():
        if cell["type"] not in BORROWED_PINS:
            continue
        pins, output, taker, taker_pin, clock_pin = BORROWED_PINS[cell["type"]]
        takers = [load for bit in cell["connections"][output] for load in netlist.loads.get(bit, [])]
        domains = {domain_of_clock(netlist.cells[load[0]]["connections"][clock_pin][0], name)
                   for load in takers if load[0] != "port" and netlist.cells[load[0]]["type"] == taker
                   and load[1] == taker_pin}
        if len(domains) != 1 or len(takers) != 1:
            raise CannotRun(f"{name}: its {output} output does not feed exactly one {taker}, "
                            "so its control pins have no clock")
        domain = domains.pop()
        borrowed.append((name, domain, {pin: cell["connections"][pin] for pin in pins}))

    missing = [domain for domain in domain_nets if not clocked[domain]]
    if missing:
        raise CannotRun("table clocks that clock nothing: " + " ".join(missing))

    # Resets: every reset synchronizer output is a reset of its clock's domain
    chains = reset_synchronizers(netlist)
    labels = []
    label_of_bit = {}
    for bit, (clock_bit, control, stages) in sorted(chains.items()):
        domain = domain_of_clock(clock_bit, netlist.name_of(bit))
        label_of_bit[bit] = len(labels)
        labels.append((netlist.name_of(bit), domain, bit, control))

    found = {}
    for domain, net in table_resets:
        bit = net_bit(netlist, net)
        if bit not in label_of_bit or labels[label_of_bit[bit]][1] != domain:
            raise CannotRun(f"reset {net} is not the output of a reset synchronizer of {domain}")
        found[net] = bit
    for net in [root_name] + devices:
        if net not in found:
            raise CannotRun(f"{net} is not one of the table resets")

    # The root asserts every table reset
    root_bit = found[root_name]
    root_reach = propagate(netlist, registers, {root_bit: 1}, lambda register, mask: mask)
    unreached = [net for net, bit in found.items()
                 if bit != root_bit and not root_reach.get(labels[label_of_bit[bit]][3], 0)]
    if unreached:
        raise CannotRun(f"root {root_name} does not assert " + " ".join(unreached))

    # Reach of every reset. The root and device resets count only at an
    # asynchronous control, and a reset synchronizer stops them.
    quiet_mask = 0
    for net in [root_name] + devices:
        quiet_mask |= 1 << label_of_bit[found[net]]
    domain_mask = defaultdict(int)
    for label, (name, domain, bit, control) in enumerate(labels):
        domain_mask[domain] |= 1 << label
    stage_bits = {stage["q"] for _, _, stages in chains.values() for stage in stages}
    stage_cells = {stage["cell"] for _, _, stages in chains.values() for stage in stages
                   if set(registers[stage["cell"]].outputs) <= stage_bits}

    def hop(register, mask):
        return mask & ~quiet_mask if register.name in stage_cells else mask

    seeds = {bit: 1 << label for bit, label in label_of_bit.items()}
    reach = propagate(netlist, registers, seeds, hop)
    direct = propagate(netlist, registers, seeds,
                       lambda register, mask: hop(register, mask) & domain_mask[register.domain])

    # First stages of level synchronizers
    first_stage = set()
    for name, register in registers.items():
        if register.kind not in FLIP_FLOPS:
            continue
        for index, q in enumerate(register.outputs):
            loads = netlist.loads.get(q, [])
            if loads and all(load[0] != "port" and load[0] in registers
                             and registers[load[0]].kind in FLIP_FLOPS and load[1] == "D"
                             and registers[load[0]].domain == register.domain
                             for load in loads):
                first_stage.add((name, index))

    # Violations: register -> reset label -> pins
    def foreign_labels(owner, domain, pin, kind, bits):
        foreign = 0
        for index, bit in enumerate(bits):
            if pin == "D" and kind == "data" and (owner, index) in first_stage:
                continue
            if isinstance(bit, int):
                foreign |= reach.get(bit, 0) & ~domain_mask[domain]
        if kind != "async" or owner in stage_cells:
            foreign &= ~quiet_mask
        return foreign

    checked = []
    for name, register in registers.items():
        title = netlist.register_name(name, register.outputs) if register.outputs else \
            memory_port_name(netlist.cells[name])
        pins = {pin: (kind, bits, pin_domain[(name, pin)])
                for pin, (kind, bits, clock) in register.pins.items()}
        checked.append((name, register.outputs, title, register.domain, pins))
    for name, domain, pins in borrowed:
        checked.append((name, [], name + " control", domain,
                        {pin: ("data", bits, domain) for pin, bits in pins.items()}))

    flagged = []
    for owner, own, title, domain, pins in checked:
        per_label = defaultdict(list)
        for pin, (kind, bits, pin_clock) in sorted(pins.items()):
            foreign = foreign_labels(owner, pin_clock, pin, kind, bits)
            for label in range(len(labels)):
                if foreign & (1 << label):
                    per_label[label].append((pin, bits))
        for label, hits in sorted(per_label.items()):
            bits = [bit for _, pin_bits in hits for bit in pin_bits]
            mask = 1 << label
            via = backward_sources(netlist, registers, reach, bits, mask, own)
            primary = any(isinstance(bit, int) and direct.get(bit, 0) & mask for bit in bits)
            flagged.append((title, domain, labels[label][0], labels[label][1],
                            [pin for pin, _ in hits], via, primary))
    flagged.sort()

    # Report
    print(f"reset-check: {len(netlist.cells)} cells, {len(registers)} registers, "
          f"{len(domain_nets)} domains, {len(labels)} reset synchronizers")
    print()
    print(f"{'Domain':14s} {'Registers':>9s}  Clock nets")
    for domain, nets in domain_nets.items():
        print(f"{domain:14s} {len(clocked[domain]):9d}  {' '.join(nets)}")
    print()
    print(f"{'Reset':46s} {'Domain':12s} Asserted by")
    for name, domain, bit, control in labels:
        role = " (root)" if bit == root_bit else \
            " (device)" if quiet_mask & (1 << label_of_bit[bit]) else ""
        print(f"{name:46s} {domain:12s} {netlist.name_of(control)}{role}")
    print()

    for title, domain, reset, reset_domain, pins, via, primary in flagged:
        route = "" if via == [reset] else " via " + ", ".join(via)
        print(f"VIOLATION {title} ({domain}) {','.join(pins)}: {reset} ({reset_domain}){route}"
              + ("" if primary else " [through a flagged register]"))
    registers_flagged = sorted({entry[0] for entry in flagged})
    if list_path:
        with open(list_path, "w") as handle:
            for title, domain, reset, reset_domain, pins, via, primary in flagged:
                handle.write(f"{title} {domain} {','.join(pins)} {reset} {reset_domain}\n")
    print()
    print(f"{len(registers_flagged)} registers flagged, {len(flagged)} violations, "
          f"{sum(1 for entry in flagged if entry[6])} of them direct")
    return 1 if flagged else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", help="write one line per flagged register to this file")
    arguments = parser.parse_args()
    try:
        status = check(arguments.netlist, arguments.table, arguments.top, arguments.list)
    except CannotRun as error:
        print(f"reset-check FAIL: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"reset-check FAIL: cannot run: {type(error).__name__} {error}")
        return 2
    print("reset-check " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
