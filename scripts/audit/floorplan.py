#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py  Macros, keep-outs, channels, rows and placed density
# ------------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from hold_chains import read_lefs, LEFS  # noqa: E402

UNITS = 1000.0


def macro_sizes():
    sizes = {}
    for path in LEFS:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    die = None
    rows = []
    cells = []
    pins = []
    blockages = []
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [n / UNITS for n in numbers]
        elif words[0] == "ROW":
            x, y = int(words[3]) / UNITS, int(words[4]) / UNITS
            count, step = int(words[7]), int(words[11]) / UNITS
            rows.append((x, y, count * step))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            halo = None
            if "HALO" in words:
                at = words.index("HALO")
                halo = [int(w) / UNITS for w in words[at + 1:at + 5]]
            place = None
            if "(" in words:
                at = words.index("(")
                place = (int(words[at + 1]) / UNITS, int(words[at + 2]) / UNITS, words[at + 4])
            cells.append((words[1], words[2], place, halo))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1]}
                pins.append(pin)
            if "LAYER" in words:
                pin["layer"] = words[words.index("LAYER") + 1]
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                pin["x"], pin["y"] = int(words[at + 1]) / UNITS, int(words[at + 2]) / UNITS
        elif section == "BLOCKAGES":
            blockages.append(line.strip())
    return die, rows, cells, pins, blockages


def box_of(master_size, place):
    x, y, orient = place
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    floorplan_def, final_def = sys.argv[1], sys.argv[2]
    sizes = macro_sizes()
    area_of, _ = read_lefs()
    die, rows, cells, pins, blockages = read_def(floorplan_def)
    margin = 1.62
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    row_area = sum(length * 0.27 for _, _, length in rows)

    macros = []
    for name, master, place, halo in cells:
        if master.startswith("fake"):
            box = box_of(sizes[master], place)
            macros.append((name.replace("\\", ""), master, place[2], box, halo))
    macros.sort(key=lambda m: (m[3][1], m[3][0]))

    print("die %.2f x %.2f um, core %.2f..%.2f x %.2f..%.2f um, margin %.2f um" %
          (die[2], die[3], core[0], core[2], core[1], core[3], margin))
    print("core area %.1f um2, row area %.1f um2, outside rows %.1f um2, blockages %d" %
          (core_area, row_area, core_area - row_area, len(blockages)))
    print("macro  master  orient  x0 y0 x1 y1  halo")
    for name, master, orient, box, halo in macros:
        print("%-40s %-18s %-4s %7.2f %7.2f %7.2f %7.2f  %s" % (name, master, orient, *box, halo))

    # raster at 0.054 x 0.054 um: macro, keep-out, free
    step = 0.054
    nx = int(round((core[2] - core[0]) / step))
    ny = int(round((core[3] - core[1]) / step))
    grid = numpy.zeros((ny, nx), dtype=numpy.uint8)

    def mark(box, value):
        x0 = max(0, int(round((box[0] - core[0]) / step)))
        x1 = min(nx, int(round((box[2] - core[0]) / step)))
        y0 = max(0, int(round((box[1] - core[1]) / step)))
        y1 = min(ny, int(round((box[3] - core[1]) / step)))
        region = grid[y0:y1, x0:x1]
        region[region < value] = value

    macro_area = 0.0
    for name, master, orient, box, halo in macros:
        keep = halo or [0, 0, 0, 0]
        mark((box[0] - keep[0], box[1] - keep[1], box[2] + keep[2], box[3] + keep[3]), 1)
        mark(box, 2)
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
    cell = step * step
    keep_area = float((grid == 1).sum()) * cell
    print("macro area %.1f um2, keep-out area inside the core %.1f um2" % (macro_area, keep_area))

    # free runs between obstacles, in x and y; a run under the width is a channel
    free = grid == 0
    for width in (5.0, 10.0):
        limit = int(width / step)
        narrow = numpy.zeros_like(free)
        for axis in (0, 1):
            data = free if axis == 1 else free.T
            mark_to = narrow if axis == 1 else narrow.T
            for index in range(data.shape[0]):
                line = data[index]
                edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], line.astype(numpy.int8), [0]))))
                for start, stop in zip(edges[::2], edges[1::2]):
                    touches_macro = start > 0 and stop < len(line)
                    if stop - start < limit and (touches_macro or (start == 0) != (stop == len(line))):
                        mark_to[index, start:stop] = True
        print("free area in channels under %.0f um wide (between keep-outs, or keep-out and core edge): %.1f um2" %
              (width, float(narrow.sum()) * cell))

    # gaps between keep-outs of neighbouring macros
    print("gaps between macro keep-outs, and to the core edge (um)")
    for index, (name, master, orient, box, halo) in enumerate(macros):
        keep = halo or [0, 0, 0, 0]
        outer = (box[0] - keep[0], box[1] - keep[1], box[2] + keep[2], box[3] + keep[3])
        gaps = {"west": outer[0] - core[0], "east": core[2] - outer[2],
                "south": outer[1] - core[1], "north": core[3] - outer[3]}
        for other in macros:
            if other[0] == name:
                continue
            okeep = other[4] or [0, 0, 0, 0]
            obox = other[3]
            o = (obox[0] - okeep[0], obox[1] - okeep[1], obox[2] + okeep[2], obox[3] + okeep[3])
            if o[1] < outer[3] and outer[1] < o[3]:
                if o[0] >= outer[2]:
                    gaps["east"] = min(gaps["east"], o[0] - outer[2])
                if o[2] <= outer[0]:
                    gaps["west"] = min(gaps["west"], outer[0] - o[2])
            if o[0] < outer[2] and outer[0] < o[2]:
                if o[1] >= outer[3]:
                    gaps["north"] = min(gaps["north"], o[1] - outer[3])
                if o[3] <= outer[1]:
                    gaps["south"] = min(gaps["south"], outer[1] - o[3])
        print("%-40s W %6.2f E %6.2f S %6.2f N %6.2f" %
              (name, gaps["west"], gaps["east"], gaps["south"], gaps["north"]))

    # pin bands by edge and layer
    bands = defaultdict(list)
    for pin in pins:
        if "x" not in pin:
            continue
        if pin["y"] < 1.0:
            edge, position = "south", pin["x"]
        elif pin["y"] > die[3] - 1.0:
            edge, position = "north", pin["x"]
        elif pin["x"] < 1.0:
            edge, position = "west", pin["y"]
        else:
            edge, position = "east", pin["y"]
        group = re.sub(r"\[.*", "", pin["name"])
        group = re.sub(r"^(phy_[ab]_(rd|wr))_.*", r"\1", group)
        group = re.sub(r"^(mesh_(cmd|wdata|rsp)).*", r"\1", group)
        group = re.sub(r"^(sch|axi)_.*", r"\1", group)
        bands[(edge, pin.get("layer"), group)].append(position)
    print("pin bands: edge layer group count from to (um)")
    for key in sorted(bands):
        values = bands[key]
        print("%-6s %-3s %-14s %4d %8.2f %8.2f" % (*key, len(values), min(values), max(values)))

    # placed cell area per 20 um bin of the final layout, without fill, taps and decaps
    die_f, rows_f, cells_f, _, _ = read_def(final_def)
    bin_size = 20.0
    bx = int(numpy.ceil((core[2] - core[0]) / bin_size))
    by = int(numpy.ceil((core[3] - core[1]) / bin_size))
    used = numpy.zeros((by, bx))
    hold = numpy.zeros((by, bx))
    for name, master, place, halo in cells_f:
        if place is None or master.startswith("fake") or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        area = area_of.get(master, 0.0)
        i = min(bx - 1, int((place[0] - core[0]) / bin_size))
        j = min(by - 1, int((place[1] - core[1]) / bin_size))
        used[j, i] += area
        if re.fullmatch(r"hold\d+", name):
            hold[j, i] += area
    site_area = numpy.zeros((by, bx))
    for x, y, length in rows_f:
        start = x
        while start < x + length - 1e-9:
            i = min(bx - 1, int((start - core[0]) / bin_size))
            j = min(by - 1, int((y - core[1]) / bin_size))
            stop = min(x + length, core[0] + (i + 1) * bin_size)
            site_area[j, i] += (stop - start) * 0.27
            start = stop
    print("placed density per 20 um bin (cell area over row area, %), north at the top, west at the left")
    print("      " + " ".join("%5d" % int(core[0] + i * bin_size) for i in range(bx)))
    for j in reversed(range(by)):
        line = []
        for i in range(bx):
            line.append("%5s" % ("-" if site_area[j, i] < 1 else "%.0f" % (100 * used[j, i] / site_area[j, i])))
        print("%5d " % int(core[1] + j * bin_size) + " ".join(line))
    print("hold buffer area per 20 um bin (um2)")
    for j in reversed(range(by)):
        print("%5d " % int(core[1] + j * bin_size) + " ".join("%5.1f" % hold[j, i] for i in range(bx)))
    print("cells %.1f um2 over rows %.1f um2: %.1f %%" % (used.sum(), site_area.sum(), 100 * used.sum() / site_area.sum()))


if __name__ == "__main__":
    main()
