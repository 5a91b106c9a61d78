#!/usr/bin/env python3
"""Cells the late change added, by region of the floorplan and by kind.

    eco_regions.py ECO_DEF ECO_CHANGES [--spares ECO_CELLS]

ECO_CHANGES is eco_changes.txt of the ECO stage ('added NAME MASTER' lines), ECO_CELLS the
patch's eco_cells.txt (spares that took gates). The regions are the floorplan's: the ECO strip
under the splinter band and the band's four channels (flow/floorplan.tcl, outline frozen in
flow/outline.tcl). A cell counts in the region that holds its origin.
"""
import argparse
import re
import sys
from collections import Counter

STRIP = (2.16, 82.32, 199.92, 90.96)
CHANNELS = [(18.88, 90.96, 34.88, 174.96), (68.32, 90.96, 84.32, 174.96),
            (117.76, 90.96, 133.76, 174.96), (167.2, 90.96, 183.2, 174.96)]
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def region(x, y):
    def inside(box):
        return box[0] <= x < box[2] and box[1] <= y < box[3]
    if inside(STRIP):
        return "strip"
    if any(inside(box) for box in CHANNELS):
        return "channels"
    return "elsewhere"


def kind(name):
    if name.startswith(("eco_c", "remap")):
        return "patch logic"
    if ".restart" in name:
        return "restart flops"
    if name.startswith("clkbuf_eco"):
        return "clock buffer"
    if name.startswith("ecowire"):
        return "planned buffers"
    return "repair buffers"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("changes")
    parser.add_argument("--spares")
    args = parser.parse_args()
    units = None
    places = {}
    with open(args.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = PLACED.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    if units is None:
        raise ValueError(f"{args.def_file}: no UNITS line")
    added = []
    with open(args.changes) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "added":
                added.append(words[1].replace("\\", ""))
    if not added:
        raise ValueError(f"{args.changes}: no added cells")
    table = Counter()
    missing = []
    for name in added:
        if name not in places:
            missing.append(name)
            continue
        x, y = (v / units for v in places[name])
        table[(kind(name), region(x, y))] += 1
    if missing:
        raise ValueError(f"{len(missing)} added cells not placed in the DEF, such as {missing[:3]}")
    if args.spares:
        with open(args.spares) as stream:
            for line in stream:
                words = line.split("\t")
                if words[0] == "spare":
                    x, y = (v / units for v in places[words[1].replace("\\", "")])
                    table[("spares used", region(x, y))] += 1
    regions = ("strip", "channels", "elsewhere")
    print(f"{'kind':16}" + "".join(f"{r:>11}" for r in regions) + f"{'all':>8}")
    for k in ("patch logic", "restart flops", "clock buffer", "planned buffers", "repair buffers", "spares used"):
        counts = [table[(k, r)] for r in regions]
        print(f"{k:16}" + "".join(f"{c:>11}" for c in counts) + f"{sum(counts):>8}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_regions: FAIL {error}")
        sys.exit(1)
