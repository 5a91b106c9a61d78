#!/usr/bin/env python3
"""Holds the share of SLVT cells in a netlist or DEF to its limit.

    check_vt.py NETLIST.v|DESIGN.def [--limit PERCENT]

Cells are counted by the threshold suffix of their master (_R, _L, _SL). Taps, fillers and
decaps are physical only and are left out, as are macros, which have no suffix.
"""

import argparse
import pathlib
import re
import sys
from collections import Counter

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters(path):
    text = pathlib.Path(path).read_text()
    if path.endswith(".def"):
        start = text.index("\nCOMPONENTS ")
        section = text[start:text.index("\nEND COMPONENTS", start)]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    counts = Counter()
    for name in masters(args.design):
        match = SUFFIX.search(name)
        if match and not PHYSICAL.match(name):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells in {args.design}")
        return 1
    for suffix in ("R", "L", "SL"):
        print(f"    {NAMES[suffix]:5} {counts[suffix]:7} cells  {100 * counts[suffix] / total:5.1f}%")
    share = 100 * counts["SL"] / total
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% of {total} cells is above {args.limit:.0f}%")
        return 1
    print(f"PASS SLVT share {share:.1f}% of {total} cells, at most {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
