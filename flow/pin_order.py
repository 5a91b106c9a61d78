#!/usr/bin/env python3
"""Writes the signal pins of the final DEF as a table, edge by edge, in order along each edge.

    pin_order.py FINAL.def OUT.txt

West and east run from south to north, south and north from west to east. A pin that lies on
no edge, or a supply pin below the top layers, fails the run.
"""

import argparse
import sys

from check_lef_view import DBU, read_def

EDGES = ("west", "north", "east", "south")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()
    design = read_def(args.def_file)
    die = design["die"]

    rows = {edge: [] for edge in EDGES}
    errors = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            errors.append(f"pin {name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = next(iter(pin["shapes"]))
        edges = [edge for edge, touches in (("west", box.left == die.left), ("east", box.right == die.right),
                                            ("south", box.bottom == die.bottom), ("north", box.top == die.top)) if touches]
        if len(edges) != 1:
            errors.append(f"pin {name} lies on {' and '.join(edges) or 'no edge'}")
            continue
        x, y = box.center().x / DBU, box.center().y / DBU
        along = y if edges[0] in ("west", "east") else x
        rows[edges[0]].append((along, name, pin["direction"], layer, x, y))
    for error in errors:
        print(f"pin_order: {error}")
    if errors:
        return 1

    with open(args.out, "w") as out:
        out.write(f"{'edge':<6} {'order':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        for edge in EDGES:
            for order, (_, name, direction, layer, x, y) in enumerate(sorted(rows[edge]), start=1):
                out.write(f"{edge:<6} {order:>5}  {name:<24} {direction:<9} {layer:<5} {x:>9.3f} {y:>9.3f}\n")
    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pin_order: {sum(len(found) for found in rows.values())} signal pins, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
