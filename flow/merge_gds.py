#!/usr/bin/env python3
"""Streams the final DEF to GDS with the cells' own layouts, as instances.

    merge_gds.py FINAL.def OUT.gds [--top ptw]

LEF, cell GDS and the layer map come from flow/settings.tcl. Cells that have no layout
(the SRAM macros) stay empty and are named; any other empty cell fails the merge.
"""

import argparse
import pathlib
import re
import subprocess
import sys

import klayout.db as db

EMPTY_ALLOWED = re.compile(r"^fakeram")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def settings():
    names = ("tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "layout_tech")
    script = "source flow/settings.tcl\n" + "".join(f"puts [concat {name} ${name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {line.split()[0]: line.split()[1:] for line in text.splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="ptw")
    args = parser.parse_args()
    views = settings()

    # DEF with the platform's layer map. The LEF files are given by absolute path, because
    # those of the technology file count from the DEF's folder.
    technology = db.Technology()
    technology.load(views["layout_tech"][0])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(pathlib.Path(path).resolve())
                                       for path in views["tech_lef"] + views["cell_lefs"] + views["macro_lefs"]]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # CELLS
    # The abstracts that the DEF reader drew go, and the cells' layouts take their place by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in views["cell_gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                empty.append(cell.name)
            else:
                print(f"merge_gds: cell {cell.name} has no layout")
                errors += 1
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is placed nowhere")
            errors += 1

    # PINS
    # The block's pins also go on the drawn metal, so the top's wires meet metal at every pin.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = merged.layer(info.layer, DRAWN_DATATYPE)
        shapes = merged_top.shapes(index)
        copied += shapes.size()
        merged_top.shapes(drawn).insert(shapes)

    merged.write(args.gds_file)
    print(f"merge_gds: {sum(1 for _ in merged.each_cell()) - 1} cells, {copied} pin shapes copied to the"
          f" drawn layers, without layout: {' '.join(sorted(empty)) or 'none'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
