#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py  Layout picture with macros named and cells by unit
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

# ==============================================================================
# Legend
# ==============================================================================

# Legend classes of the units, in legend order
UNIT_CLASSES = [
    ("lane a read and write path", "#2c6fbb", ["u_rd_lane_a", "u_lane_ctl_a", "u_rs_enc_a",
                                               "u_wr_lane_a", "u_wbuf_a"]),
    ("lane b read and write path", "#2ca02c", ["u_rd_lane_b", "u_lane_ctl_b", "u_rs_enc_b",
                                               "u_wr_lane_b", "u_wbuf_b"]),
    ("decoders",                   "#8e5cc2", ["u_rs_dec_a", "u_rs_dec_b"]),
    ("copy engine and spare",      "#d62728", ["u_spare", "u_cbuf_a", "u_cbuf_b"]),
    ("scheduler",                  "#f08a12", ["u_sched"]),
    ("host and read return",       "#8c564b", ["u_host", "u_rsp"]),
    ("copy window",                "#e65fb8", ["u_copy_window"]),
    ("CSR, scrub and clocking",    "#a5a51a", ["u_csr", "u_scrub", "u_clk_rst"]),
]

CLOCK_TREES  = "clock and scan enable trees"
PORT_BUFFERS = "port buffers"
UNASSIGNED   = "not assigned"
MACROS       = "macros"
FILL         = "fill, taps and decaps"
OUTSIDE      = "outside the rows"

OTHER_CLASSES = [
    (CLOCK_TREES,  "#17becf"),
    (PORT_BUFFERS, "#202020"),
    (UNASSIGNED,   "#a0a0a0"),
    (MACROS,       "#f3ecd2"),
    (FILL,         "#eeeeee"),
    (OUTSIDE,      "#ffffff"),
]

# Cells that the layout flow adds, by instance name
NAMED_UNITS = [
    (re.compile(r"(write_driver|launch_scan_buffer)_a_\d+$"), "u_wr_lane_a"),
    (re.compile(r"(write_driver|launch_scan_buffer)_b_\d+$"), "u_wr_lane_b"),
]
NAMED_CLASSES = [
    (re.compile(r"(clkbuf_|clkload|\w*clock_buffer|scan_en_buffer_)"), CLOCK_TREES),
    (re.compile(r"((input|output)\d+|scan_out_buffer_\w+)$"),              PORT_BUFFERS),
]

# Short macro labels
MACRO_LABELS = [
    (re.compile(r"u_rd_lane_([ab])/u_fifo_ram_(\d+)/u_macro$"), "FIFO {0}{1}"),
    (re.compile(r"u_cbuf_([ab])/u_ram/u_macro$"),               "copy buffer {0}"),
    (re.compile(r"u_wbuf_([ab])/u_ram/u_macro$"),               "write buffer {0}"),
    (re.compile(r"u_spare/u_count_ram/u_macro$"),               "count"),
]

# ==============================================================================
# Netlist walk
# ==============================================================================

# A net on a clock or scan enable pin joins every unit, so it is not walked,
# and a scan input pin only follows the chain order.
CLOCK_PINS       = {"CLK", "GCLK", "clk"}
SCAN_ENABLE_PINS = {"SE"}
SCAN_IN_PINS     = {"SI"}
FANOUT_LIMIT     = 64
WALK_DEPTH       = 8

# ==============================================================================
# Picture
# ==============================================================================

TITLE_HEIGHT  = 58
EDGE_MARGIN   = 34
LEGEND_WIDTH  = 270
PIN_LENGTH    = 6
PIN_GROUP     = re.compile(r"^(phy_[ab]|[a-z]+)")
PIN_GROUP_MIN = 8
FONT          = "DejaVu-Sans"
PALETTE       = 128


class InputError(Exception):
    pass


def legend_classes():
    return [(label, color) for label, color, _ in UNIT_CLASSES] + OTHER_CLASSES


def color_value(text):
    return [int(text[index:index + 2], 16) for index in (1, 3, 5)]


# ==============================================================================
# LEF
# ==============================================================================

def read_lef(lef_dir):
    files = sorted(Path(lef_dir).glob("*.lef"))
    if not files:
        raise InputError(f"{lef_dir}: no LEF files")
    masters = {}
    sites = {}
    for path in files:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    entry = {"size": None, "class": "", "outputs": set()}
                    (masters if words[0] == "MACRO" else sites)[name] = entry
                elif name and len(words) == 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and words[:2] == ["DIRECTION", "OUTPUT"]:
                    entry["outputs"].add(pin)
                elif name and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}: SIZE of {name} not understood: {line.strip()}")
                    entry["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["CLASS"]:
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words == ["END", name]:
                    if entry["size"] is None:
                        raise InputError(f"{path}: {name} has no SIZE")
                    name = None
    return masters, sites


# ==============================================================================
# DEF
# ==============================================================================

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS"}
HEADER_WORDS     = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                    "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
ORIENTATIONS     = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
POINT            = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text) if "\\" in text else text


class DefReader:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.site_step = None
        self.components = []
        self.pins = []

    def fail(self, number, text):
        raise InputError(f"{self.path}:{number}: cannot parse: {text[:120]}")

    def read(self, masters):
        section = None
        skipping = None
        declared = {}
        statement = ""
        start = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if skipping:
                    if "END" in line and line.split()[:2] == ["END", skipping]:
                        skipping = None
                    continue
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue

                # Sections read statement by statement
                if section:
                    if not statement and stripped == "END " + section:
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement += " " + stripped
                    if not stripped.endswith(";"):
                        continue
                    if section == "COMPONENTS":
                        self.component(start, statement.strip(), masters)
                    else:
                        self.pin(start, statement.strip())
                    statement = ""
                    continue

                words = stripped.split()
                if words[0] in SKIPPED_SECTIONS:
                    skipping = words[0]
                elif words[0] in ("COMPONENTS", "PINS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        self.fail(number, stripped)
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] in HEADER_WORDS:
                    if not stripped.endswith(";"):
                        self.fail(number, stripped)
                    self.header(number, words)
                elif stripped == "END DESIGN":
                    break
                else:
                    self.fail(number, stripped)

        if section or skipping or statement:
            raise InputError(f"{self.path}: ends inside {section or skipping}")
        if self.units is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if "COMPONENTS" not in declared:
            raise InputError(f"{self.path}: no COMPONENTS section")
        if self.site_step is None:
            raise InputError(f"{self.path}: no ROW")
        read = {"COMPONENTS": len(self.components), "PINS": len(self.pins)}
        for name, count in declared.items():
            if read[name] != count:
                raise InputError(f"{self.path}: {count} {name.lower()} declared, {read[name]} read")

    def header(self, number, words):
        try:
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    self.fail(number, " ".join(words))
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(" ".join(words))]
                if len(points) < 2:
                    self.fail(number, " ".join(words))
                xs, ys = zip(*points)
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    self.fail(number, " ".join(words))
                x, y = int(words[3]), int(words[4])
                columns, lines = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                self.rows.append((x, y, columns, lines, step_x, step_y, words[2]))
                if self.site_step is None:
                    self.site_step = step_x
        except (IndexError, ValueError):
            self.fail(number, " ".join(words))

    def component(self, number, text, masters):
        words = text.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-":
            self.fail(number, text)
        name, master = def_name(words[1]), words[2]
        if master not in masters:
            raise InputError(f"{self.path}:{number}: component {name} has unknown master {master}")
        location = None
        index = 3
        try:
            while index < len(words):
                if words[index] != "+":
                    self.fail(number, text)
                key = words[index + 1]
                if key in ("SOURCE", "WEIGHT"):
                    index += 3
                elif key in ("PLACED", "FIXED", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        self.fail(number, text)
                    orientation = words[index + 6]
                    if orientation not in ORIENTATIONS:
                        self.fail(number, text)
                    location = (int(words[index + 3]), int(words[index + 4]), orientation)
                    index += 7
                elif key == "HALO":
                    index += 7 if words[index + 2] == "SOFT" else 6
                elif key == "UNPLACED":
                    index += 2
                else:
                    self.fail(number, text)
        except (IndexError, ValueError):
            self.fail(number, text)
        if location is None:
            raise InputError(f"{self.path}:{number}: component {name} is not placed")
        self.components.append((name, master, location))

    def pin(self, number, text):
        words = text.rstrip(";").replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            self.fail(number, text)
        pin = {"name": def_name(words[1]), "use": "SIGNAL", "shape": None, "location": None}
        index = 2
        try:
            while index < len(words):
                if words[index] != "+":
                    self.fail(number, text)
                key = words[index + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    pin[key.lower()] = words[index + 2]
                    index += 3
                elif key in ("SPECIAL", "PORT"):
                    index += 2
                elif key == "LAYER":
                    index += 3
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    corners = [int(words[index + offset]) for offset in (1, 2, 5, 6)]
                    if words[index] != "(" or words[index + 4] != "(":
                        self.fail(number, text)
                    if pin["shape"] is None:
                        pin["shape"] = corners
                    index += 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    orientation = words[index + 6]
                    if words[index + 2] != "(" or orientation not in ORIENTATIONS:
                        self.fail(number, text)
                    if pin["location"] is None:
                        x, y = int(words[index + 3]), int(words[index + 4])
                        pin["location"] = (x, y, orientation)
                    index += 7
                else:
                    self.fail(number, text)
        except (IndexError, ValueError):
            self.fail(number, text)
        self.pins.append(pin)


# ==============================================================================
# Netlist
# ==============================================================================

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                           r"|\[[^\]]*\]|[(){},;.=:#]|\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.instances = {}

    def read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text,
                      flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = VERILOG_TOKEN.findall(text)
        self.text, self.tokens = text, tokens

        index = 0
        modules = 0
        while index < len(tokens):
            if tokens[index] != "module":
                self.fail(index)
            modules += 1
            if modules > 1:
                raise InputError(f"{self.path}: more than one module, a flat netlist is expected")
            index = self.skip_statement(index)
            try:
                index = self.module_body(index)
            except IndexError:
                raise InputError(f"{self.path}: ends inside a statement")
        if not self.instances:
            raise InputError(f"{self.path}: no cell instance read")

    def fail(self, index):
        if index >= len(self.tokens):
            raise InputError(f"{self.path}: ends inside a statement")
        for count, match in enumerate(VERILOG_TOKEN.finditer(self.text)):
            if count == index:
                line = self.text.count("\n", 0, match.start(1)) + 1
                break
        raise InputError(f"{self.path}:{line}: cannot parse near '{self.tokens[index][:80]}'")

    def skip_statement(self, index):
        while index < len(self.tokens) and self.tokens[index] != ";":
            index += 1
        if index >= len(self.tokens):
            self.fail(index)
        return index + 1

    def net(self, index):
        tokens = self.tokens
        token = tokens[index]
        if token[0] == "\\":
            name = token[1:]
        elif token[0].isalpha() or token[0] == "_":
            name = token
        elif token[0].isdigit() or token[0] == "'":
            return None, index + 1
        else:
            self.fail(index)
        if index + 1 < len(tokens) and tokens[index + 1][0] == "[":
            return name + tokens[index + 1], index + 2
        return name, index + 1

    def module_body(self, index):
        tokens = self.tokens
        while index < len(tokens):
            token = tokens[index]
            if token == "endmodule":
                return index + 1
            if token in DECLARATIONS:
                index = self.skip_statement(index)
                continue
            if not (token[0].isalpha() or token[0] in "_\\"):
                self.fail(index)
            master = token
            name = tokens[index + 1]
            name = name[1:] if name[0] == "\\" else name
            if tokens[index + 2] != "(":
                self.fail(index + 2)
            index += 3
            pins = []
            while tokens[index] != ")":
                if tokens[index] != "." or tokens[index + 2] != "(":
                    self.fail(index)
                pin = tokens[index + 1]
                index += 3
                nets = []
                if tokens[index] == "{":
                    index += 1
                    while tokens[index] != "}":
                        net, index = self.net(index)
                        if net:
                            nets.append(net)
                        if tokens[index] == ",":
                            index += 1
                        elif tokens[index] != "}":
                            self.fail(index)
                    index += 1
                elif tokens[index] != ")":
                    net, index = self.net(index)
                    if net:
                        nets.append(net)
                if tokens[index] != ")":
                    self.fail(index)
                index += 1
                pins.append((pin, nets))
                if tokens[index] == ",":
                    index += 1
                elif tokens[index] != ")":
                    self.fail(index)
            if tokens[index + 1] != ";":
                self.fail(index + 1)
            if name in self.instances:
                raise InputError(f"{self.path}: instance {name} appears twice")
            self.instances[name] = (master, pins)
            index += 2
        self.fail(index)


# ==============================================================================
# Units
# ==============================================================================

def unit_of_name(name):
    if name.startswith("u_") and "/" in name:
        return name.split("/", 1)[0]
    for pattern, unit in NAMED_UNITS:
        if pattern.match(name):
            return unit
    return None


def assign_classes(layout, netlist, masters):
    unit_class = {}
    for label, _, units in UNIT_CLASSES:
        for unit in units:
            unit_class[unit] = label

    # Cells of the DEF against the netlist
    physical = set()
    for name, master, _ in layout.components:
        if name in netlist.instances:
            if netlist.instances[name][0] != master:
                raise InputError(f"{netlist.path}: {name} is a {netlist.instances[name][0]}, "
                                 f"the DEF places a {master}")
        elif masters[master]["class"].startswith(("CORE SPACER", "CORE WELLTAP")):
            physical.add(name)
        else:
            raise InputError(f"{layout.path}: cell {name} ({master}) is not in the netlist")
    placed = {name for name, _, _ in layout.components}
    missing = [name for name in netlist.instances if name not in placed]
    if missing:
        raise InputError(f"{netlist.path}: {len(missing)} instances are not in the DEF, "
                         f"such as {missing[0]}")

    # Classes and units by name
    classes = {}
    units = {}
    for name, (master, _) in netlist.instances.items():
        if masters[master]["class"].startswith("BLOCK"):
            classes[name] = MACROS
        for pattern, label in NAMED_CLASSES:
            if name not in classes and pattern.match(name):
                classes[name] = label
        unit = unit_of_name(name)
        if unit:
            if unit not in unit_class:
                raise InputError(f"{netlist.path}: unit {unit} of {name} has no legend class")
            units[name] = unit

    # Nets that the walk may follow
    net_members = defaultdict(list)
    blocked = set()
    for name, (_, pins) in netlist.instances.items():
        for pin, nets in pins:
            if pin in CLOCK_PINS or pin in SCAN_ENABLE_PINS:
                blocked.update(nets)
            elif pin not in SCAN_IN_PINS:
                for net in nets:
                    net_members[net].append(name)
    walked = {net: members for net, members in net_members.items()
              if net not in blocked and len(members) <= FANOUT_LIMIT}
    cell_nets = defaultdict(list)
    for net, members in walked.items():
        for name in members:
            cell_nets[name].append(net)

    # Unnamed buffers of the clock and scan enable trees, from the leaves up
    def feeds_tree(name, net):
        loads = [member for member in net_members[net] if member != name]
        return net in blocked or (loads and all(classes.get(load) == CLOCK_TREES for load in loads))

    changed = True
    while changed:
        changed = False
        for name, (master, pins) in netlist.instances.items():
            if name in units or name in classes:
                continue
            outputs = masters[master]["outputs"]
            driven = [net for pin, nets in pins if pin in outputs for net in nets]
            if driven and all(feeds_tree(name, net) for net in driven):
                classes[name] = CLOCK_TREES
                changed = True

    # Each unnamed cell takes the unit that most of its nearest labelled
    # neighbours carry, one ring of the walk at a time. Port buffers pass the
    # walk on, because hold buffers sit between them and the pins.
    frontier = set(units)
    for _ in range(WALK_DEPTH):
        votes = defaultdict(Counter)
        for name in frontier:
            for net in cell_nets[name]:
                for neighbour in walked[net]:
                    if neighbour not in units and classes.get(neighbour) != CLOCK_TREES:
                        votes[neighbour][units[name]] += 1
        if not votes:
            break
        for name, counter in votes.items():
            units[name] = max(sorted(counter), key=counter.__getitem__)
        frontier = set(votes)

    for name in netlist.instances:
        if name not in classes:
            classes[name] = unit_class[units[name]] if name in units else UNASSIGNED
    for name in physical:
        classes[name] = FILL
    return classes


# ==============================================================================
# Drawing
# ==============================================================================

def macro_label(name):
    for pattern, text in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return text.format(*match.groups())
    return re.sub(r"/u_macro$", "", name)


def placed_box(location, size, units):
    x, y, orientation = location
    width, height = round(size[0] * units), round(size[1] * units)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def box_resample(values, length, axis):
    # Area average onto a coarser axis from the running sum
    count = values.shape[axis]
    running = np.concatenate([np.zeros_like(np.take(values, [0], axis)),
                              np.cumsum(values, axis=axis, dtype=np.float64)], axis=axis)
    edges = np.linspace(0.0, count, length + 1)
    lower = np.minimum(np.floor(edges).astype(int), count - 1)
    fraction = edges - lower
    shape = [1] * values.ndim
    shape[axis] = length + 1
    at_edges = (np.take(running, lower, axis) +
                fraction.reshape(shape) * np.take(values, lower, axis))
    steps = np.diff(edges).reshape([length if axis_index == axis else 1
                                    for axis_index in range(values.ndim)])
    return np.diff(at_edges, axis=axis) / steps


def cell_raster(layout, masters, sites, classes, class_index, width, height):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    step = layout.site_step
    columns = -(-(die_x1 - die_x0) // step)
    lines = -(-(die_y1 - die_y0) // step)
    grid = np.full((lines, columns), class_index[OUTSIDE], dtype=np.uint8)

    def paint(x0, y0, x1, y1, value):
        left, bottom = max(0, (x0 - die_x0) // step), max(0, (y0 - die_y0) // step)
        right = max(left + 1, -(-(x1 - die_x0) // step))
        top = max(bottom + 1, -(-(y1 - die_y0) // step))
        grid[bottom:top, left:right] = value

    # Rows, then cells, then macros
    for x, y, row_columns, row_lines, step_x, step_y, site in layout.rows:
        if site not in sites:
            raise InputError(f"{layout.path}: rows of unknown site {site}")
        site_width, site_height = (round(side * layout.units) for side in sites[site]["size"])
        paint(x, y, x + (row_columns - 1) * step_x + site_width,
              y + (row_lines - 1) * step_y + site_height, class_index[FILL])
    macros = []
    for name, master, location in layout.components:
        box = placed_box(location, masters[master]["size"], layout.units)
        if classes[name] == MACROS:
            macros.append((name, box))
        else:
            paint(*box, class_index[classes[name]])
    for name, box in macros:
        paint(*box, class_index[MACROS])

    colors = np.array([color_value(color) for _, color in legend_classes()], dtype=np.float32)
    image = np.empty((height, width, 3), dtype=np.uint8)
    flipped = grid[::-1]
    for channel in range(3):
        plane = colors[flipped, channel]
        plane = box_resample(plane, width, 1)
        plane = box_resample(plane, height, 0)
        image[:, :, channel] = np.clip(np.rint(plane), 0, 255).astype(np.uint8)
    return image, macros


def pin_point(pin):
    x, y, orientation = pin["location"]
    left, bottom, right, top = pin["shape"]
    dx, dy = (left + right) / 2, (bottom + top) / 2
    dx, dy = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
              "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orientation]
    return x + dx, y + dy


def text_value(text):
    if "'" in text or "\\" in text:
        raise InputError(f"text {text!r} holds a quote or backslash")
    return f"'{text}'"


class Picture:
    def __init__(self, layout, width):
        die_x0, die_y0, die_x1, die_y1 = layout.die
        self.layout = layout
        self.left = EDGE_MARGIN
        self.top = TITLE_HEIGHT + EDGE_MARGIN
        self.die_width = width - 2 * EDGE_MARGIN - LEGEND_WIDTH
        self.scale = self.die_width / (die_x1 - die_x0)
        self.die_height = round((die_y1 - die_y0) * self.scale)
        self.width = width
        self.height = self.top + self.die_height + EDGE_MARGIN
        self.lines = [f"viewbox 0 0 {self.width} {self.height}", f"font '{FONT}'"]

    def point(self, x, y):
        die_x0, _, _, die_y1 = self.layout.die
        return self.left + (x - die_x0) * self.scale, self.top + (die_y1 - y) * self.scale

    def add(self, *lines):
        self.lines.extend(lines)

    def rectangle(self, x0, y0, x1, y1, fill="none", stroke="none", stroke_width=1.0):
        self.add(f"fill '{fill}'", f"stroke '{stroke}'", f"stroke-width {stroke_width}",
                 f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")

    def text(self, x, y, text, size=11, color="#000000", anchor="start", rotate=0, weight=400):
        self.add("push graphic-context", f"fill '{color}'", "stroke none",
                 f"font-size {size}", f"font-weight {weight}", f"text-anchor {anchor}",
                 f"translate {x:.1f},{y:.1f}", f"rotate {rotate}",
                 f"text 0,0 {text_value(text)}", "pop graphic-context")

    def write(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


def draw_pins(picture, layout):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    groups = defaultdict(list)
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or pin["shape"] is None:
            raise InputError(f"{layout.path}: pin {pin['name']} has no placed shape")
        x, y = pin_point(pin)
        side = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"),
                   (die_y1 - y, "north"))[1]
        px, py = picture.point(x, y)
        left, top = picture.left, picture.top
        right, bottom = left + picture.die_width, top + picture.die_height
        tick = {"west":  (left - PIN_LENGTH, py - 0.5, left, py + 0.5),
                "east":  (right, py - 0.5, right + PIN_LENGTH, py + 0.5),
                "south": (px - 0.5, bottom, px + 0.5, bottom + PIN_LENGTH),
                "north": (px - 0.5, top - PIN_LENGTH, px + 0.5, top)}[side]
        picture.rectangle(*tick, fill="#404040")
        match = PIN_GROUP.match(pin["name"])
        groups[side, match.group(1) if match else pin["name"]].append((px, py))

    # Names of the larger pin groups beside their edge
    for (side, group), points in sorted(groups.items()):
        if len(points) < PIN_GROUP_MIN:
            continue
        label = f"{group} ({len(points)} pins)"
        if side in ("south", "north"):
            xs = [px for px, _ in points]
            middle = (min(xs) + max(xs)) / 2
            if side == "south":
                y = picture.top + picture.die_height + PIN_LENGTH + 14
            else:
                y = picture.top - PIN_LENGTH - 5
            picture.text(middle, y, label, anchor="middle", color="#303030")
        else:
            ys = [py for _, py in points]
            middle = (min(ys) + max(ys)) / 2
            if side == "west":
                picture.text(picture.left - PIN_LENGTH - 5, middle, label, anchor="middle",
                             rotate=-90, color="#303030")
            else:
                picture.text(picture.left + picture.die_width + PIN_LENGTH + 5, middle, label,
                             anchor="middle", rotate=90, color="#303030")


def draw_macros(picture, macros):
    for name, (x0, y0, x1, y1) in macros:
        left, top = picture.point(x0, y1)
        right, bottom = picture.point(x1, y0)
        picture.rectangle(left, top, right, bottom, stroke="#202020", stroke_width=1.2)
        label = macro_label(name)
        middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
        if len(label) * 6.5 > right - left - 4 and bottom - top > right - left:
            picture.text(middle_x + 4, middle_y, label, anchor="middle", rotate=-90, weight=700)
        else:
            picture.text(middle_x, middle_y + 4, label, anchor="middle", weight=700)


def draw_legend(picture, counts, pins):
    x = picture.left + picture.die_width + EDGE_MARGIN + 8
    y = picture.top + 4
    picture.text(x, y, "Cells by unit", size=13, weight=700)
    y += 12
    for label, color in legend_classes():
        if label == OUTSIDE:
            continue
        if label == MACROS:
            y += 8
        stroke = "#202020" if label == MACROS else "#707070"
        picture.rectangle(x, y, x + 16, y + 14, fill=color, stroke=stroke, stroke_width=0.8)
        picture.text(x + 24, y + 11, label)
        picture.text(picture.width - 12, y + 11, f"{counts[label]:,}", anchor="end",
                     color="#505050")
        y += 21
    y += 8
    picture.rectangle(x + 7.5, y, x + 8.5, y + 14, fill="#404040")
    picture.text(x + 24, y + 11, "signal pin")
    picture.text(picture.width - 12, y + 11, f"{pins:,}", anchor="end", color="#505050")


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Layout picture with cells shaded by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        lef_dir = args.lef_dir
        if not lef_dir:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("no --lef-dir, and FLOW_HOME is not set")
            lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        for path in (args.def_file, args.netlist, lef_dir):
            if not Path(path).exists():
                raise InputError(f"{path}: no such file or folder")
        text_value(args.run)

        masters, sites = read_lef(lef_dir)
        layout = DefReader(args.def_file)
        layout.read(masters)
        netlist = NetlistReader(args.netlist)
        netlist.read()
        classes = assign_classes(layout, netlist, masters)
        counts = Counter(classes.values())

        picture = Picture(layout, args.width)
        class_index = {label: index for index, (label, _) in enumerate(legend_classes())}
        image, macros = cell_raster(layout, masters, sites, classes, class_index,
                                    picture.die_width, picture.die_height)

        die_x0, die_y0, die_x1, die_y1 = layout.die
        cells = sum(count for label, count in counts.items() if label not in (MACROS, FILL))
        picture.rectangle(0, 0, picture.width, picture.height, fill="#ffffff")
        picture.text(picture.left, 26, f"{layout.design}, layout of run {args.run}", size=18,
                     weight=700)
        picture.text(picture.left, 46,
                     f"Die {(die_x1 - die_x0) / layout.units:.2f} x "
                     f"{(die_y1 - die_y0) / layout.units:.2f} um with {cells:,} standard cells "
                     f"and {len(macros)} macros. Wiring is not drawn.", size=12, color="#303030")
        with tempfile.TemporaryDirectory() as folder:
            raster = Path(folder) / "cells.ppm"
            with open(raster, "wb") as handle:
                handle.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
                handle.write(image.tobytes())
            picture.add(f"image over {picture.left},{picture.top} {picture.die_width},"
                        f"{picture.die_height} '{raster}'")
            picture.rectangle(picture.left, picture.top, picture.left + picture.die_width,
                              picture.top + picture.die_height, stroke="#000000")
            draw_macros(picture, macros)
            draw_pins(picture, layout)
            signal_pins = [pin for pin in layout.pins if pin["use"] not in ("POWER", "GROUND")]
            draw_legend(picture, counts, len(signal_pins))
            drawing = Path(folder) / "picture.mvg"
            picture.write(drawing)
            # A warning, such as a missing font, fails the picture too.
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).unlink(missing_ok=True)
            command = ["convert", f"MVG:{drawing}", "+dither", "-colors", str(PALETTE), "-strip",
                       f"PNG8:{args.out}"]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0 or result.stderr.strip() or not Path(args.out).is_file():
                raise InputError(f"convert failed: {result.stderr.strip()[:400]}")
    except InputError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    except FileNotFoundError as error:
        print(f"layout_picture: {error.filename}: not found", file=sys.stderr)
        return 1

    for label, _ in legend_classes():
        if counts[label]:
            print(f"layout_picture: {label:30s} {counts[label]:7d}")
    print(f"layout_picture: wrote {args.out}, {picture.width} x {picture.height} pixels, "
          f"{Path(args.out).stat().st_size // 1024} kB, in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
