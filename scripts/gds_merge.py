#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_merge.py  Final GDS from the routed DEF and the kit's cells
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# The layer map puts DEF pins on this datatype, which the rule deck does not
# read; their shapes are copied to the drawn datatype.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", default="", help="comma-separated masters that have no layout")
    args = parser.parse_args()
    empty = set(filter(None, args.empty.split(",")))

    # DEF with every LEF named here, so that no path depends on the folder of
    # the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # Cells of the kit replace the LEF abstracts
    masters = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # Top cell and what it uses, without the rest of the kit's cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = []
    vias = 0
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in masters:
            if cell.is_empty() and cell.name not in empty:
                errors.append(f"cell {cell.name} has no layout in the GDS files")
        elif not cell.is_empty():
            vias += 1
    if vias == 0:
        errors.append("no via cells: the LEF files were not read with the DEF")

    # Pins on the drawn datatype too
    pins = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = merged.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            pins += 1
    if pins == 0:
        errors.append(f"no pin shapes on datatype {PIN_DATATYPE}")

    if errors:
        for error in errors:
            print(f"gds_merge: {error}")
        sys.exit(1)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    cells = sum(1 for _ in top.each_inst())
    print(f"gds_merge: wrote {args.out}, {cells} instances, {pins} pin shapes, {vias} via cells")


if __name__ == "__main__":
    main()
