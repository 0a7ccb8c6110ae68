#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# area_audit.py  Cells and area by unit and kind
# ------------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

RULES = """
kinds, first match wins:
  tap, filler, decap  TAPCELL*, FILLER*, DECAP* masters; listed apart, not counted
  macros              masters of CLASS BLOCK
  registers           DFF*, SDF* masters
  latches             DHL*, DLL* masters
  clock gates         ICG* masters
  hold buffers        hold<n> (hold repair)
  port buffers        input<n>, output<n> (port buffering), write_driver_<lane>_<n>,
                      scan_out_buffer_<n>
  scan_en tree        scan_en_buffer_<level>_<n>, and every buffer or repair cell
                      on a net reached from scan_en through such cells
  clock tree          clkbuf_*, macro_clock_buffer_<n>, divider_clock_buffer, the
                      cells of the clock wrappers (u_wclk_inv, u_cfg_mux/u_mux), and
                      every other buffer, inverter or repair cell on a net reached
                      from clk_core, rclk_a or rclk_b through such cells, clock
                      gates and the clock mux
  repair              rebuffer<n>, load_slew<n>, remap<n>, split<n>, wire<n>,
                      clone<n> (timing, slew and fanout repair)
  inverters           INV*, CKINV* masters
  buffers             BUF*, HB* masters
  logic               every other standard cell with an output, tie cells included
Other names the script accepts: a unit's hierarchy (u_<unit>/...), synthesis
names (_<n>_), launch_scan_buffer_<lane>_<n> and divider_load_buffer (kind by
master), and the tap and fill rows. Any other instance name, an unknown master,
a pin the master lacks or a standard cell without an output stops the script,
as does a DEF section whose count differs from its entries.

units:
  1. A cell whose name lies in a unit's hierarchy (u_<unit>/...) belongs to that
     unit: registers, macros, clock gates, wrapper cells and tie cells.
  2. Any other combinational cell belongs to the unit that owns most of the
     registers, latches, clock gates and macros its output reaches first, that
     is, through combinational cells only, counting each endpoint once. Ports
     give no vote. A tie, or a cell that reaches no endpoint, goes to the input
     side: the unit owning most of the registers and macros that reach its
     inputs first. A tie there too, or no endpoint, gives top. Scan-in and
     scan enable pins are no endpoints, so the scan chains give no vote.
  3. A clock tree or scan_en tree cell belongs to the unit owning most of the
     sinks below it in its tree.
  4. A hold buffer belongs to the unit of the cells that end its chain of hold
     buffers, by majority, or else by rule 2.
  A register or macro outside any unit's hierarchy belongs to top.

register groups: the register's name without its bit and entry indices and
without the synthesis suffix ($_DFF...), so u_sched/a_context_tag_q[5][3]
joins u_sched.a_context_tag_q, shape 64 x 12.

read selects: the destinations are the registers that the lane's context
registers reach first, the context itself aside; the select cells are the
combinational cells whose output reaches a destination, and the data cells
are those of them that the lane's context registers also reach.
"""

SCRIPT_NAME = os.path.basename(sys.argv[0])

KINDS = ["registers", "latches", "clock gates", "inverters", "buffers", "port buffers",
         "clock tree", "hold buffers", "repair", "scan_en tree", "logic"]
SHORT = {"registers": "reg", "latches": "latch", "clock gates": "icg", "inverters": "inv",
         "buffers": "buf", "port buffers": "port", "clock tree": "clock", "hold buffers": "hold",
         "repair": "repair", "scan_en tree": "scan_en", "logic": "logic"}
PHYSICAL = ["tap", "filler", "decap"]
TREE_KINDS = ("clock tree", "scan_en tree")
SEQUENTIAL = ("registers", "latches", "clock gates", "macros")
CLOCK_PORTS = ("clk_core", "rclk_a", "rclk_b")
SCAN_PINS = ("SI", "SE")
SCAN_ENABLE_PORT = "scan_en"

# flow-made instance names, by family
FLOW_NAMES = [
    (r"hold\d+", "hold", "hold buffers"),
    (r"input\d+", "input", "port buffers"),
    (r"output\d+", "output", "port buffers"),
    (r"write_driver_[ab]_\d+", "write_driver", "port buffers"),
    (r"scan_out_buffer_\d+", "scan_out_buffer", "port buffers"),
    (r"scan_en_buffer_\d+_\d+", "scan_en_buffer", "scan_en tree"),
    (r"clkbuf_\S+", "clkbuf", "clock tree"),
    (r"clkload\d+", "clkload", "clock tree"),
    (r"macro_clock_buffer_\d+", "macro_clock_buffer", "clock tree"),
    (r"divider_clock_buffer", "divider_clock_buffer", "clock tree"),
    (r"rebuffer\d+", "rebuffer", "repair"),
    (r"load_slew\d+", "load_slew", "repair"),
    (r"remap\d+", "remap", "repair"),
    (r"split\d+", "split", "repair"),
    (r"wire\d+", "wire", "repair"),
    (r"clone\d+", "clone", "repair"),
    (r"launch_scan_buffer_[ab]_\d+", "launch_scan_buffer", None),
    (r"divider_load_buffer\d*", "divider_load_buffer", None),
    (r"PHY_EDGE_ROW_\S+|TAP_TAPCELL_ROW_\S+|FILLER_\S+", "physical", None),
    (r"_\d+_", "synthesis", None),
]
FLOW_PATTERNS = [(re.compile(pattern + r"$"), family, kind) for pattern, family, kind in FLOW_NAMES]
CLOCK_WRAPPERS = re.compile(r"(^|/)(u_wclk_inv/u_inv|u_cfg_mux/u_mux)$")

# audit figures of Lathe-RAS, by register stem
CONTEXT_STEMS = re.compile(r"^u_sched\.[ab]_context_(kind|tag|rank|bank)_q$")
STAGING_GROUPS = [
    ("read return staging (u_rsp)", re.compile(r"^u_rsp\.")),
    ("host H0 write data", re.compile(r"^u_host\.h0_wdata_q$")),
    ("host skid write data", re.compile(r"^u_host\.skid_wdata_q$")),
    ("host H1 write data", re.compile(r"^u_host\.h1_wdata_q$")),
    ("spare pending counts", re.compile(r"^u_spare\.pending_q$")),
]


class AuditError(Exception):
    pass


# ==============================================================================
# Cell libraries
# ==============================================================================

def read_lef(path, masters):
    current = None
    pin = None
    skipping = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and current is None:
                name = words[1]
                if name in masters:
                    raise AuditError(f"{path}:{number}: master {name} is defined twice")
                current = {"name": name, "size": None, "class": None, "pins": {}, "file": path}
                continue
            if current is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["size"] is None:
                    raise AuditError(f"{path}: master {current['name']} has no SIZE")
                masters[current["name"]] = current
                current = None
                pin = None
            elif words[0] == "CLASS" and pin is None and current["class"] is None:
                current["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if current is not None:
        raise AuditError(f"{path}: master {current['name']} is not closed")


def pin_direction(master, pin):
    pins = master["pins"]
    direction = pins.get(pin)
    if direction is None:
        base = re.sub(r"\[\d+\]$", "", pin)
        for name, value in pins.items():
            if re.sub(r"\[\d+\]$", "", name) == base:
                direction = value
                break
    if direction is None:
        raise AuditError(f"pin {pin} is not a pin of master {master['name']}")
    return direction


# ==============================================================================
# Netlist model
# ==============================================================================

class Design:
    def __init__(self, source):
        self.source = source
        self.cells = []          # (name, master)
        self.index = {}
        self.ports = {}          # name -> INPUT or OUTPUT
        self.connections = []    # (net, cell or None, pin or port)
        self.placed = None

    def add_cell(self, name, master):
        if name in self.index:
            raise AuditError(f"{self.source}: instance {name} appears twice")
        self.index[name] = len(self.cells)
        self.cells.append((name, master))


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design(path)
    section = None
    expected = {}
    counted = Counter()
    statement = []
    net = None
    in_connections = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                expected[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise AuditError(f"{path}:{number}: {section} entry not closed with ';'")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise AuditError(f"{path}:{number}: unreadable component {' '.join(statement[:4])}")
                design.add_cell(plain(statement[1]), statement[2])
                counted[section] += 1
                statement = []
            elif section == "PINS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-":
                    raise AuditError(f"{path}:{number}: unreadable pin entry")
                name = plain(statement[1])
                direction = None
                for position, word in enumerate(statement):
                    if word == "DIRECTION":
                        direction = statement[position + 1]
                use = None
                for position, word in enumerate(statement):
                    if word == "USE":
                        use = statement[position + 1]
                if use not in ("POWER", "GROUND"):
                    if direction not in ("INPUT", "OUTPUT"):
                        raise AuditError(f"{path}:{number}: port {name} has direction {direction}")
                    design.ports[name] = direction
                counted[section] += 1
                statement = []
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    counted[section] += 1
                    in_connections = True
                    words = words[2:]
                if in_connections:
                    text = " ".join(words)
                    cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0],
                              default=-1)
                    if cut >= 0:
                        text = text[:cut]
                        in_connections = False
                    for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if cell == "PIN":
                            design.connections.append((net, None, plain(pin)))
                        else:
                            design.connections.append((net, plain(cell), pin))
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in expected:
            raise AuditError(f"{path}: no {section} section")
        if expected[section] != counted[section]:
            raise AuditError(f"{path}: {section} declares {expected[section]} entries "
                             f"but holds {counted[section]}")
    design.placed = True
    return design


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|\[[^\]]*\]|[().,;{}=#]|\S")


def read_verilog(path):
    design = Design(path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    widths = {}
    aliases = {}
    position = 0
    modules = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise AuditError(f"{path}: netlist ends inside a statement")
        token = tokens[position]
        position += 1
        return token

    def bits(name, select):
        if select is None:
            if name in widths:
                low, high = widths[name]
                return [f"{name}[{bit}]" for bit in range(low, high + 1)]
            return [name]
        inner = select[1:-1].strip()
        if ":" in inner:
            first, last = (int(value) for value in inner.split(":"))
            step = 1 if last >= first else -1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        return [f"{name}[{int(inner)}]"]

    def expression(stop):
        nets = []
        while True:
            token = take()
            if token in stop:
                return nets, token
            if token in ("{", "}", ","):
                continue
            if token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                name = plain(token[1:] if token.startswith("\\") else token)
                select = None
                if position < len(tokens) and tokens[position].startswith("["):
                    select = take()
                nets.extend(bits(name, select))
            elif re.match(r"\d", token):
                continue
            else:
                raise AuditError(f"{path}: unexpected '{token}' in a connection")

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise AuditError(f"{path}: more than one module; only a flat netlist is read")
            while take() != ";":
                pass
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire"):
            span = None
            while True:
                item = take()
                if item == ";":
                    break
                if item == ",":
                    continue
                if item.startswith("["):
                    high, low = (int(value) for value in item[1:-1].split(":"))
                    span = (min(high, low), max(high, low))
                    continue
                name = plain(item[1:] if item.startswith("\\") else item)
                if span is not None:
                    widths[name] = span
                if token in ("input", "output"):
                    for bit in bits(name, None):
                        design.ports[bit] = "INPUT" if token == "input" else "OUTPUT"
                elif token == "inout":
                    raise AuditError(f"{path}: inout port {name} is not supported")
        elif token == "assign":
            left, _ = expression(("=",))
            right, _ = expression((";",))
            if right and len(left) != len(right):
                raise AuditError(f"{path}: assign of {left[:1]} has unequal widths")
            for target, value in zip(left, right):
                aliases[target] = value
        else:
            master = token
            name = take()
            if name == "#":
                raise AuditError(f"{path}: parameterized instance of {master} is not supported")
            name = plain(name[1:] if name.startswith("\\") else name)
            if take() != "(":
                raise AuditError(f"{path}: instance {name} of {master} has no connection list")
            design.add_cell(name, master)
            while True:
                item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise AuditError(f"{path}: instance {name} connects by order; named pins are needed")
                pin = take()
                if take() != "(":
                    raise AuditError(f"{path}: pin {pin} of {name} is unreadable")
                nets, _ = expression((")",))
                for net in nets:
                    design.connections.append((net, name, pin))
            if take() != ";":
                raise AuditError(f"{path}: instance {name} is not closed with ';'")
    if modules != 1:
        raise AuditError(f"{path}: no module found")

    # ports joined to other nets by assign
    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    design.connections = [(resolve(net), cell, pin) for net, cell, pin in design.connections]
    for port in design.ports:
        if port in aliases:
            design.connections.append((resolve(port), None, port))
        else:
            design.connections.append((port, None, port))
    design.placed = False
    return design


# ==============================================================================
# Graph
# ==============================================================================

class Graph:
    def __init__(self, design, masters):
        self.names = [name for name, _ in design.cells]
        self.masters = [master for _, master in design.cells]
        for name, master in design.cells:
            if master not in masters:
                raise AuditError(f"{design.source}: instance {name} has master {master}, "
                                 f"which no LEF read defines")
        self.lib = masters
        count = len(self.names)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        self.port_nets = {}
        for net, cell, pin in design.connections:
            if cell is None:
                if pin not in design.ports:
                    raise AuditError(f"{design.source}: net {net} names port {pin}, which is not declared")
                direction = design.ports[pin]
                (self.drivers if direction == "INPUT" else self.loads)[net].append((None, pin))
                self.port_nets[pin] = net
                continue
            if cell not in design.index:
                raise AuditError(f"{design.source}: net {net} names instance {cell}, which is not a component")
            index = design.index[cell]
            direction = pin_direction(masters[self.masters[index]], pin)
            if direction == "OUTPUT":
                self.drivers[net].append((index, pin))
                self.outputs[index].append((pin, net))
            elif direction == "INPUT":
                self.loads[net].append((index, pin))
                self.inputs[index].append((pin, net))
            elif direction == "INOUT":
                continue
            else:
                raise AuditError(f"{design.source}: pin {pin} of {self.masters[index]} has no direction")

    def fanout(self, cell):
        for _, net in self.outputs[cell]:
            for load in self.loads[net]:
                yield net, load

    def fanin(self, cell):
        for pin, net in self.inputs[cell]:
            for driver in self.drivers[net]:
                yield pin, net, driver


# ==============================================================================
# Kinds
# ==============================================================================

def family_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def name_family(name):
    if "/" in name:
        return "hierarchy", None
    for pattern, family, kind in FLOW_PATTERNS:
        if pattern.match(name):
            return family, kind
    raise AuditError(f"instance {name} lies in no unit and matches no instance name rule")


def classify(graph):
    kinds = []
    families = []
    for cell, name in enumerate(graph.names):
        master = graph.lib[graph.masters[cell]]
        base = family_of(master["name"])
        family, named_kind = name_family(name)
        families.append(family)
        if base.startswith("TAPCELL"):
            kind = "tap"
        elif base.startswith("FILLER"):
            kind = "filler"
        elif base.startswith("DECAP"):
            kind = "decap"
        elif master["class"] == "BLOCK":
            kind = "macros"
        elif re.match(r"(DFF|SDF)", base):
            kind = "registers"
        elif re.match(r"(DHL|DLL)", base):
            kind = "latches"
        elif base.startswith("ICG"):
            kind = "clock gates"
        elif named_kind is not None:
            kind = named_kind
        elif CLOCK_WRAPPERS.search(name):
            kind = "clock tree"
        elif re.match(r"(CKINV|INV)", base):
            kind = "inverters"
        elif re.match(r"(BUF|HB)", base):
            kind = "buffers"
        elif any(direction == "OUTPUT" for direction in master["pins"].values()):
            kind = "logic"
        else:
            raise AuditError(f"instance {name} of {master['name']} has no output and no kind")
        if master["class"] != "BLOCK" and not (master["class"] or "").startswith("CORE"):
            raise AuditError(f"instance {name}: master {master['name']} is of class {master['class']}")
        kinds.append(kind)

    # repeaters on the clock and scan enable nets
    repeater = re.compile(r"(BUF|INV|CKINV|HB)")
    for tree, ports, joins in (("clock tree", CLOCK_PORTS, ("inverters", "buffers", "repair")),
                               ("scan_en tree", (SCAN_ENABLE_PORT,), ("buffers", "repair"))):
        queue = [graph.port_nets[port] for port in ports if port in graph.port_nets]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for cell, pin in graph.loads[net]:
                if cell is None:
                    continue
                kind = kinds[cell]
                base = family_of(graph.masters[cell])
                passes = False
                if tree == "clock tree" and kind == "clock gates" and pin == "CLK":
                    passes = True
                elif kind == tree:
                    passes = True
                elif kind in joins and repeater.match(base):
                    kinds[cell] = tree
                    passes = True
                if passes:
                    for _, out in graph.outputs[cell]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
    return kinds, families


# ==============================================================================
# Units
# ==============================================================================

def unit_of_name(name):
    if "/" not in name:
        return None
    first = name.split("/", 1)[0]
    if not re.match(r"u_[a-z0-9_]+$", first):
        raise AuditError(f"instance {name} lies in hierarchy {first}, which is no unit")
    return first


def majority(counts):
    if not counts:
        return None
    ranked = counts.most_common(2)
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        return None
    return ranked[0][0]


def assign_units(graph, kinds):
    count = len(graph.names)
    units = [unit_of_name(name) for name in graph.names]
    how = ["name" if unit else None for unit in units]

    # endpoints in unit order, one bit each
    endpoints = [cell for cell in range(count) if kinds[cell] in SEQUENTIAL]
    for cell in endpoints:
        if units[cell] is None:
            units[cell] = "top"
            how[cell] = "name"
    endpoints.sort(key=lambda cell: (units[cell], graph.names[cell]))
    bit = {cell: position for position, cell in enumerate(endpoints)}
    ranges = []
    for position, cell in enumerate(endpoints):
        if not ranges or ranges[-1][0] != units[cell]:
            ranges.append([units[cell], position, position + 1])
        else:
            ranges[-1][2] = position + 1

    def by_unit(mask):
        counts = Counter()
        if mask == 0:
            return counts
        if mask & (mask - 1) == 0:
            counts[units[endpoints[mask.bit_length() - 1]]] = 1
            return counts
        for unit, first, last in ranges:
            part = (mask >> first) & ((1 << (last - first)) - 1)
            if part:
                counts[unit] = part.bit_count()
        return counts

    # cones through combinational cells
    combinational = [kinds[cell] not in SEQUENTIAL and kinds[cell] not in TREE_KINDS
                     and kinds[cell] not in PHYSICAL for cell in range(count)]
    successors = [[] for _ in range(count)]
    pending = [0] * count
    for cell in range(count):
        if not combinational[cell]:
            continue
        targets = set()
        for _, (load, _) in graph.fanout(cell):
            if load is not None and combinational[load]:
                targets.add(load)
        successors[cell] = list(targets)
        for target in targets:
            pending[target] += 1
    order = [cell for cell in range(count) if combinational[cell] and pending[cell] == 0]
    for cell in order:
        for target in successors[cell]:
            pending[target] -= 1
            if pending[target] == 0:
                order.append(target)
    looped = [graph.names[cell] for cell in range(count) if combinational[cell] and pending[cell] > 0]
    if looped:
        raise AuditError(f"combinational loop through {len(looped)} cells, for example {looped[:3]}")

    forward = [0] * count
    for cell in reversed(order):
        mask = 0
        for _, (load, pin) in graph.fanout(cell):
            if load is None:
                continue
            if combinational[load]:
                mask |= forward[load]
            elif load in bit and pin not in SCAN_PINS:
                mask |= 1 << bit[load]
        forward[cell] = mask
    backward = [0] * count
    for cell in order:
        mask = 0
        for _, _, (driver, _) in graph.fanin(cell):
            if driver is None:
                continue
            if combinational[driver]:
                mask |= backward[driver]
            elif driver in bit:
                mask |= 1 << bit[driver]
        backward[cell] = mask

    ties = Counter()
    for cell in order:
        if units[cell] is not None:
            continue
        unit = majority(by_unit(forward[cell]))
        how[cell] = "output side"
        if unit is None:
            unit = majority(by_unit(backward[cell]))
            how[cell] = "input side"
        if unit is None:
            unit = "top"
            how[cell] = "no majority"
        ties[how[cell]] += 1
        units[cell] = unit

    # hold chains by their ends
    for cell in range(count):
        if kinds[cell] != "hold buffers" or how[cell] == "name":
            continue
        ends = Counter()
        walk = [cell]
        seen = {cell}
        while walk:
            current = walk.pop()
            for _, (load, _) in graph.fanout(current):
                if load is None or load in seen:
                    continue
                if kinds[load] == "hold buffers":
                    seen.add(load)
                    walk.append(load)
                elif units[load] is not None:
                    ends[units[load]] += 1
        unit = majority(ends)
        if unit is not None:
            ties[how[cell]] -= 1
            units[cell] = unit
            how[cell] = "hold chain end"
            ties[how[cell]] += 1

    # trees by their sinks
    for tree in TREE_KINDS:
        members = [cell for cell in range(count) if kinds[cell] == tree]
        children = {}
        sinks = {}
        for cell in members:
            inside = []
            counts = Counter()
            for _, (load, _) in graph.fanout(cell):
                if load is None:
                    continue
                if kinds[load] == tree:
                    inside.append(load)
                elif units[load] is not None:
                    counts[units[load]] += 1
            children[cell] = inside
            sinks[cell] = counts

        # sinks summed leaves first
        done = set()
        for root in members:
            if root in done:
                continue
            walk = [(root, False)]
            active = set()
            while walk:
                cell, expanded = walk.pop()
                if cell in done:
                    continue
                if expanded:
                    for child in children[cell]:
                        sinks[cell].update(sinks[child])
                    done.add(cell)
                    active.discard(cell)
                    continue
                if cell in active:
                    raise AuditError(f"{tree} loops through {graph.names[cell]}")
                active.add(cell)
                walk.append((cell, True))
                walk.extend((child, False) for child in children[cell] if child not in done)

        for cell in members:
            if units[cell] is None:
                unit = majority(sinks[cell])
                units[cell] = unit if unit else "top"
                how[cell] = "tree sinks" if unit else "no majority"
                ties[how[cell]] += 1

    ties["name"] = sum(1 for cell in range(count) if how[cell] == "name" and kinds[cell] not in PHYSICAL)
    missing = [graph.names[cell] for cell in range(count) if units[cell] is None and kinds[cell] not in PHYSICAL]
    if missing:
        raise AuditError(f"{len(missing)} cells got no unit, for example {missing[:3]}")
    return units, how, ties, forward, backward, bit, endpoints


# ==============================================================================
# Register groups
# ==============================================================================

def register_stem(name):
    name = name.split("$", 1)[0]
    indices = re.findall(r"\[(\d+)\]", name)
    stem = re.sub(r"\[\d+\]", "", name).replace("/", ".")
    return stem, tuple(int(index) for index in indices)


def group_registers(graph, kinds, areas):
    groups = {}
    for cell, name in enumerate(graph.names):
        if kinds[cell] not in ("registers", "latches"):
            continue
        stem, indices = register_stem(name)
        group = groups.setdefault(stem, {"cells": 0, "area": 0.0, "indices": []})
        group["cells"] += 1
        group["area"] += areas[cell]
        group["indices"].append(indices)
    for stem, group in groups.items():
        levels = max((len(indices) for indices in group["indices"]), default=0)
        shape = []
        for level in range(levels):
            shape.append(len({indices[level] for indices in group["indices"] if len(indices) > level}))
        group["shape"] = " x ".join(str(size) for size in shape) if shape else "1"
        del group["indices"]
    return groups


# ==============================================================================
# Audit
# ==============================================================================

def read_order_selects(graph, kinds, units, areas, cones):
    forward, backward, bit, endpoints = cones
    context = [cell for cell in endpoints
               if kinds[cell] == "registers" and CONTEXT_STEMS.match(register_stem(graph.names[cell])[0])]
    if not context:
        raise AuditError("no read order context registers (u_sched.[ab]_context_*_q) found; "
                         "--no-figures skips the Lathe-RAS figures")
    context_mask = 0
    for cell in context:
        context_mask |= 1 << bit[cell]

    selects = {}
    for lane in ("a", "b"):
        lane_context = [cell for cell in context
                        if register_stem(graph.names[cell])[0].startswith(f"u_sched.{lane}_")]
        lane_mask = 0
        reached = 0
        for cell in lane_context:
            lane_mask |= 1 << bit[cell]
            for _, (load, pin) in graph.fanout(cell):
                if load is None or pin in SCAN_PINS:
                    continue
                if load in bit:
                    reached |= 1 << bit[load]
                elif kinds[load] not in TREE_KINDS and kinds[load] not in PHYSICAL:
                    reached |= forward[load]

        # the table's own hold loops end on the table, which is no destination
        destination = reached & ~context_mask
        if destination == 0:
            raise AuditError(f"lane {lane} context registers reach no other register")
        destination_cells = [endpoints[position] for position in range(destination.bit_length())
                             if destination >> position & 1]

        reaching = Counter()
        reaching_units = Counter()
        reaching_area = 0.0
        carrying = 0
        carrying_area = 0.0
        for cell in range(len(graph.names)):
            if kinds[cell] in SEQUENTIAL or kinds[cell] in TREE_KINDS or kinds[cell] in PHYSICAL:
                continue
            if forward[cell] & destination:
                reaching[kinds[cell]] += 1
                reaching_units[units[cell]] += 1
                reaching_area += areas[cell]
                if backward[cell] & lane_mask:
                    carrying += 1
                    carrying_area += areas[cell]
        selects[lane] = {
            "context_registers": len(lane_context),
            "context_area": sum(areas[cell] for cell in lane_context),
            "destinations": dict(Counter(register_stem(graph.names[cell])[0] for cell in destination_cells)),
            "reaching_cells": sum(reaching.values()),
            "reaching_area": reaching_area,
            "reaching_kinds": dict(reaching),
            "reaching_units": dict(reaching_units),
            "carrying_cells": carrying,
            "carrying_area": carrying_area,
        }
    return selects


def staging_registers(groups):
    staging = []
    for title, pattern in STAGING_GROUPS:
        matched = {stem: group for stem, group in groups.items() if pattern.match(stem)}
        if not matched:
            raise AuditError(f"no register group matches {title} ({pattern.pattern})")
        for stem in sorted(matched, key=lambda stem: (-matched[stem]["cells"], stem)):
            staging.append([title, stem, matched[stem]["shape"], matched[stem]["cells"], matched[stem]["area"]])
    return staging


def inverter_places(graph, kinds):
    buffer_master = re.compile(r"(BUF|HB)")

    def passes(cell):
        return (cell is not None and combinational_kind(kinds[cell]) or kinds[cell] == "port buffers") \
            and buffer_master.match(family_of(graph.masters[cell]))

    def source(cell, through):
        sources = [driver for _, _, driver in graph.fanin(cell)]
        while through and len(sources) == 1 and sources[0][0] is not None and passes(sources[0][0]):
            sources = [driver for _, _, driver in graph.fanin(sources[0][0])]
        if len(sources) != 1:
            return "no single driver"
        driver, pin = sources[0]
        if driver is None:
            return "port"
        if kinds[driver] in ("registers", "latches"):
            return f"register {pin}"
        if kinds[driver] == "macros":
            return "macro output"
        if kinds[driver] == "port buffers":
            return "port, through its port buffer"
        return kinds[driver]

    def sinks(cell, through):
        targets = []
        walk = [cell]
        while walk:
            current = walk.pop()
            for _, (load, _) in graph.fanout(current):
                if through and load is not None and kinds[load] != "port buffers" and passes(load):
                    walk.append(load)
                else:
                    targets.append(load)
        if not targets:
            return "no load"
        if all(load is not None and kinds[load] == "logic" for load in targets):
            return "logic cells only"
        if all(load is not None and combinational_kind(kinds[load]) for load in targets):
            return "combinational cells only, buffers, inverters or repair among them"
        if any(load is not None and kinds[load] in SEQUENTIAL for load in targets):
            return "a register, clock gate or macro among them"
        return "a port, port buffer or tree cell among them"

    drivers = defaultdict(lambda: [0, 0])
    loads = defaultdict(lambda: [0, 0])
    for cell in range(len(graph.names)):
        if kinds[cell] != "inverters":
            continue
        for column, through in enumerate((False, True)):
            drivers[source(cell, through)][column] += 1
            loads[sinks(cell, through)][column] += 1

    # registers whose outputs are only inverted
    inverting = re.compile(r"(INV|CKINV)")
    feeds = Counter()
    for cell in range(len(graph.names)):
        if kinds[cell] != "registers":
            continue
        feeds["registers"] += 1
        targets = [(load, pin) for _, (load, pin) in graph.fanout(cell)]
        functional = [(load, pin) for load, pin in targets if pin not in SCAN_PINS]
        buffered = []
        walk = [load for load in functional]
        while walk:
            load, pin = walk.pop()
            if load is not None and kinds[load] != "port buffers" and passes(load):
                walk.extend((next_load, next_pin) for _, (next_load, next_pin) in graph.fanout(load)
                            if next_pin not in SCAN_PINS)
            else:
                buffered.append((load, pin))
        for key, items in (("inverters only, scan-in loads aside", functional),
                           ("inverters only, scan-in loads counted", targets),
                           ("inverters only through buffers, scan-in loads aside", buffered)):
            if items and all(load is not None and inverting.match(family_of(graph.masters[load]))
                             for load, _ in items):
                feeds[key] += 1
    return drivers, loads, feeds


def audit(path, masters, label, figures=True):
    started = time.time()
    design = read_def(path) if path.endswith(".def") else read_verilog(path)
    graph = Graph(design, masters)
    kinds, families = classify(graph)
    units, how, ties, forward, backward, bit, endpoints = assign_units(graph, kinds)
    areas = []
    for master in graph.masters:
        width, height = masters[master]["size"]
        areas.append(width * height)

    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    physical = defaultdict(lambda: [0, 0.0])
    flow = defaultdict(lambda: [0, 0.0, Counter()])
    for cell in range(len(graph.names)):
        kind = kinds[cell]
        if kind in PHYSICAL:
            physical[kind][0] += 1
            physical[kind][1] += areas[cell]
            continue
        entry = table[units[cell]][kind]
        entry[0] += 1
        entry[1] += areas[cell]
        family = families[cell]
        if family == "hierarchy" and family_of(graph.masters[cell]).startswith("TIE"):
            family = "tie cells in a unit"
        if family not in ("hierarchy", "synthesis", "physical"):
            record = flow[family]
            record[0] += 1
            record[1] += areas[cell]
            record[2][kind] += 1

    groups = group_registers(graph, kinds, areas)
    for stem in groups:
        groups[stem]["unit"] = stem.split(".", 1)[0] if stem.startswith("u_") else "top"

    selects = {}
    staging = []
    if figures:
        selects = read_order_selects(graph, kinds, units, areas, (forward, backward, bit, endpoints))
        staging = staging_registers(groups)
    drivers, loads, feeds = inverter_places(graph, kinds)

    return {
        "label": label,
        "input": path,
        "placed": design.placed,
        "cells": len(graph.names),
        "table": {unit: {kind: list(value) for kind, value in kinds_of.items()} for unit, kinds_of in table.items()},
        "physical": {kind: list(value) for kind, value in physical.items()},
        "flow": {family: [value[0], value[1], dict(value[2])] for family, value in flow.items()},
        "unit_rules": dict(ties),
        "groups": groups,
        "selects": selects,
        "staging": staging,
        "inverter_drivers": dict(drivers),
        "inverter_loads": dict(loads),
        "register_feeds": dict(feeds),
        "seconds": round(time.time() - started, 1),
    }


def combinational_kind(kind):
    return kind not in SEQUENTIAL and kind not in TREE_KINDS and kind not in PHYSICAL and kind != "port buffers"


# ==============================================================================
# Tables
# ==============================================================================

def rst_table(header, rows, title=None):
    cells = [[str(value) for value in header]] + [[format_value(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, ""]
    lines.append(rule)
    lines.append("  ".join(cells[0][column].ljust(widths[column]) for column in range(len(header))).rstrip())
    lines.append(rule)
    for row in cells[1:]:
        parts = []
        for column, value in enumerate(row):
            numeric = re.match(r"^-?[\d,]+(\.\d+)?$", value) is not None
            parts.append(value.rjust(widths[column]) if numeric and column > 0 else value.ljust(widths[column]))
        lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def format_value(value):
    if isinstance(value, float):
        return f"{value:,.1f}"
    if isinstance(value, int):
        return f"{value:,}"
    return str(value)


def unit_order(table):
    return sorted(unit for unit in table if unit != "top") + (["top"] if "top" in table else [])


def report(result, top_groups):
    out = []
    table = result["table"]
    units = unit_order(table)
    kinds = [kind for kind in KINDS if any(kind in table[unit] for unit in units)]
    out.append(f"{result['label']}: {result['input']}, {result['cells']:,} instances, "
               f"{'placed' if result['placed'] else 'no placement'}, {result['seconds']} s\n")

    rows = []
    for kind in kinds + ["macros"]:
        cells = sum(table[unit].get(kind, [0, 0.0])[0] for unit in units)
        area = sum(table[unit].get(kind, [0, 0.0])[1] for unit in units)
        rows.append([kind, cells, area])
    standard = [row for row in rows if row[0] != "macros"]
    rows.insert(len(standard), ["standard cells", sum(row[1] for row in standard), sum(row[2] for row in standard)])
    for kind in PHYSICAL:
        if kind in result["physical"]:
            rows.append([f"{kind} (apart)", result["physical"][kind][0], result["physical"][kind][1]])
    out.append(rst_table(["Kind", "Cells", "Area (um2)"], rows, "Cells and area by kind"))

    for position, caption in ((0, "Cells by unit and kind"), (1, "Area by unit and kind, um2")):
        rows = []
        for unit in units + ["total"]:
            row = [unit]
            for kind in kinds + ["macros"]:
                if unit == "total":
                    row.append(sum(table[name].get(kind, [0, 0.0])[position] for name in units))
                else:
                    row.append(table[unit].get(kind, [0, 0.0])[position])
            row.append(sum(row[1:len(kinds) + 1]))
            rows.append(row)
        header = ["Unit"] + [SHORT[kind] for kind in kinds] + ["macro", "cells" if position == 0 else "area"]
        out.append(rst_table(header, rows, caption))

    rows = [[family, value[0], value[1], ", ".join(f"{kind} {count}" for kind, count in sorted(value[2].items()))]
            for family, value in sorted(result["flow"].items(), key=lambda item: -item[1][0])]
    out.append(rst_table(["Name family", "Cells", "Area (um2)", "Kinds"], rows, "Cells the layout flow added, by name"))

    rows = [[rule, count] for rule, count in sorted(result["unit_rules"].items())]
    out.append(rst_table(["Unit rule", "Cells"], rows, "Cells placed in a unit by each rule"))

    groups = result["groups"]
    ranked = sorted(groups.items(), key=lambda item: (-item[1]["cells"], item[0]))
    rows = [[stem, group["shape"], group["cells"], group["area"]] for stem, group in ranked[:top_groups]]
    out.append(rst_table(["Register group", "Shape", "Flops", "Area (um2)"], rows, "Largest register groups"))
    rows = []
    for unit in units:
        mine = [item for item in ranked if item[1]["unit"] == unit][:3]
        for stem, group in mine:
            rows.append([unit, stem.split(".", 1)[-1] if unit != "top" else stem, group["shape"],
                         group["cells"], group["area"]])
    out.append(rst_table(["Unit", "Register group", "Shape", "Flops", "Area (um2)"], rows,
                         "Three largest register groups of each unit"))

    if not result["selects"]:
        out.append("Lathe-RAS figures not computed (--no-figures)\n")
    rows = []
    for lane, select in sorted(result["selects"].items()):
        rows.append([f"lane {lane}", select["context_registers"], select["context_area"],
                     sum(select["destinations"].values()), select["reaching_cells"], select["reaching_area"],
                     select["carrying_cells"], select["carrying_area"]])
    out.append(rst_table(["Context", "Flops", "Area", "Destinations", "Select cells", "Area",
                          "Data cells", "Area"], rows, "Read order context and its 64-to-1 read selects"))
    rows = []
    for lane, select in sorted(result["selects"].items()):
        for stem, count in sorted(select["destinations"].items(), key=lambda item: -item[1]):
            rows.append([f"lane {lane}", stem, count])
    out.append(rst_table(["Context", "Destination group", "Flops"], rows, "Destination registers of the selects"))
    rows = []
    for lane, select in sorted(result["selects"].items()):
        rows.append([f"lane {lane}"] + [select["reaching_kinds"].get(kind, 0) for kind in KINDS if kind not in SEQUENTIAL
                                        and kind not in TREE_KINDS]
                    + [", ".join(f"{unit} {count}" for unit, count in
                                 sorted(select["reaching_units"].items(), key=lambda item: -item[1])[:4])])
    out.append(rst_table(["Context"] + [SHORT[kind] for kind in KINDS if kind not in SEQUENTIAL
                                        and kind not in TREE_KINDS] + ["Largest units"], rows,
                         "Select cells by kind and by the unit they were given"))

    rows = [list(row) for row in result["staging"]]
    out.append(rst_table(["Figure", "Register group", "Shape", "Flops", "Area (um2)"], rows, "Staging and count registers"))

    rows = [[driver] + counts for driver, counts in
            sorted(result["inverter_drivers"].items(), key=lambda item: -item[1][1])]
    out.append(rst_table(["Inverter driven by", "Direct", "Through buffers"], rows, "Inverters by their driver"))
    rows = [[load] + counts for load, counts in sorted(result["inverter_loads"].items(), key=lambda item: -item[1][1])]
    out.append(rst_table(["Inverter loads", "Direct", "Through buffers"], rows, "Inverters by their loads"))
    feeds = result["register_feeds"]
    rows = [[key, feeds.get(key, 0)] for key in ("registers", "inverters only, scan-in loads aside",
                                                  "inverters only, scan-in loads counted",
                                                  "inverters only through buffers, scan-in loads aside")]
    out.append(rst_table(["Register outputs", "Registers"], rows, "Register outputs that feed inverters only"))
    return "\n".join(out)


def compare(results):
    out = []
    labels = [result["label"] for result in results]
    kinds = KINDS + ["macros"]
    for position, caption in ((0, "Cells by kind"), (1, "Area by kind, um2")):
        rows = []
        for kind in kinds:
            rows.append([kind] + [sum(result["table"][unit].get(kind, [0, 0.0])[position]
                                      for unit in result["table"]) for result in results])
        rows.append(["standard cells"] + [sum(row[column] for row in rows[:-1])
                                          for column in range(1, len(labels) + 1)])
        for kind in PHYSICAL:
            rows.append([f"{kind} (apart)"] + [result["physical"].get(kind, [0, 0.0])[position] for result in results])
        out.append(rst_table(["Kind"] + labels, rows, caption))
    units = sorted({unit for result in results for unit in result["table"]} - {"top"}) + ["top"]
    for position, caption in ((0, "Standard cells by unit"), (1, "Standard cell area by unit, um2")):
        rows = []
        for unit in units:
            rows.append([unit] + [sum(value[position] for kind, value in result["table"].get(unit, {}).items()
                                      if kind != "macros") for result in results])
        rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(labels) + 1)])
        out.append(rst_table(["Unit"] + labels, rows, caption))
    rows = []
    for unit in units:
        rows.append([unit] + [result["table"].get(unit, {}).get("registers", [0, 0.0])[0] for result in results])
    out.append(rst_table(["Unit"] + labels, rows, "Registers by unit"))
    rows = []
    for unit in units:
        rows.append([unit] + [result["table"].get(unit, {}).get("hold buffers", [0, 0.0])[0] for result in results])
    out.append(rst_table(["Unit"] + labels, rows, "Hold buffers by unit"))

    # register groups of the last input, largest first
    ranked = sorted(results[-1]["groups"].items(), key=lambda item: (-item[1]["cells"], item[0]))[:10]
    rows = [[stem, group["shape"]] + [result["groups"].get(stem, {"cells": 0})["cells"] for result in results]
            for stem, group in ranked]
    out.append(rst_table(["Register group", "Shape"] + labels, rows, "Largest register groups"))

    figured = [result for result in results if result["selects"]]
    if figured:
        rows = []
        for result in figured:
            for lane, select in sorted(result["selects"].items()):
                rows.append([result["label"], lane, select["context_registers"], sum(select["destinations"].values()),
                             select["reaching_cells"], select["reaching_area"], select["carrying_cells"],
                             select["carrying_area"]])
        out.append(rst_table(["Input", "Lane", "Context flops", "Destinations", "Select cells", "Area",
                              "Data cells", "Area"], rows, "Read order context and its 64-to-1 read selects"))
        titles = []
        for result in figured:
            for title, stem, shape, cells, area in result["staging"]:
                if (title, stem, shape) not in titles:
                    titles.append((title, stem, shape))
        rows = []
        for title, stem, shape in titles:
            rows.append([title, stem, shape] + [next((row[3] for row in result["staging"] if row[1] == stem), 0)
                                                for result in figured])
        out.append(rst_table(["Figure", "Register group", "Shape"] + [result["label"] for result in figured], rows,
                             "Staging and count registers, flops"))

    for key, caption in (("inverter_drivers", "Inverters by driver, through buffers"),
                         ("inverter_loads", "Inverters by loads, through buffers")):
        names = []
        for result in results:
            for name in result[key]:
                if name not in names:
                    names.append(name)
        rows = [[name] + [result[key].get(name, [0, 0])[1] for result in results] for name in names]
        rows = sorted((row for row in rows if any(row[1:])), key=lambda row: -row[-1])
        out.append(rst_table(["Class"] + labels, rows, caption))
    names = ["registers", "inverters only, scan-in loads aside", "inverters only, scan-in loads counted",
             "inverters only through buffers, scan-in loads aside"]
    rows = [[name] + [result["register_feeds"].get(name, 0) for result in results] for name in names]
    out.append(rst_table(["Register outputs"] + labels, rows, "Register outputs that feed inverters only"))
    rows = [[result["label"], result["input"], result["cells"], result["seconds"]] for result in results]
    out.append(rst_table(["Input", "File", "Instances", "Seconds"], rows, "Inputs"))
    return "\n".join(out)


# ==============================================================================
# Command line
# ==============================================================================

def default_lefs():
    home = os.environ.get("FLOW_HOME", "")
    lef_dir = os.path.join(home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(lef_dir, "*_1x_220121a.lef")))
    files += [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64")]
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells and area of a flat netlist (.v) or DEF (.def) by unit and kind.",
        epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("input", nargs="*", help="netlist or DEF; with --compare, result files")
    parser.add_argument("--label", help="name of the input in the tables")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: the kit's *_1x_220121a.lef "
                        "and the three macro LEFs under $FLOW_HOME)")
    parser.add_argument("--json", help="write the result here for --compare")
    parser.add_argument("--groups", type=int, default=15, help="largest register groups to list")
    parser.add_argument("--compare", action="store_true", help="tables of several results side by side")
    parser.add_argument("--no-figures", dest="figures", action="store_false",
                        help="skip the Lathe-RAS figures (read order context, staging and count registers)")
    arguments = parser.parse_args()

    try:
        if arguments.compare:
            results = []
            for path in arguments.input:
                with open(path) as handle:
                    results.append(json.load(handle))
            print(compare(results))
            return 0
        if len(arguments.input) != 1:
            parser.error("one netlist or DEF is audited at a time")
        lefs = arguments.lef or default_lefs()
        masters = {}
        for path in lefs:
            if not os.path.exists(path):
                raise AuditError(f"LEF {path} not found")
            read_lef(path, masters)
        path = arguments.input[0]
        if not os.path.exists(path):
            raise AuditError(f"{path} not found")
        if not (path.endswith(".def") or path.endswith(".v")):
            raise AuditError(f"{path}: only .def and .v inputs are read")
        result = audit(path, masters, arguments.label or os.path.basename(path), arguments.figures)
        print(report(result, arguments.groups))
        if arguments.json:
            with open(arguments.json, "w") as handle:
                json.dump(result, handle, indent=1)
    except (AuditError, OSError, ValueError) as error:
        print(f"{SCRIPT_NAME}: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
