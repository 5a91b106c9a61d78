#!/usr/bin/env python3
"""Prints the [power] sources of signoff/ptw.toml for the M9 straps of a DEF."""

import argparse
import pathlib
import re
import sys

# ASSUMED BUMPS
# Each rail on a 50 um pitch, VSS offset by half a pitch in both directions (Specification, IR drop).
PITCH = 50.0
FIRST = {"VDD": (32.4, 13.56), "VSS": (7.4, 38.56)}

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
args = parser.parse_args()

text = pathlib.Path(args.def_file).read_text()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
if not (units and die and special):
    sys.exit("bump_sources: the DEF has no units, die area or special nets")
scale = float(units.group(1))
width, height = (float(value) / scale for value in die.groups()[2:])

# M9 STRAPS BY NET
straps = {"VDD": [], "VSS": []}
net = None
for line in special.group(0).splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+|\*) \)", line)
    if stripe and net in straps:
        half, x, low, x_end, high = stripe.groups()
        if x != x_end:
            sys.exit(f"bump_sources: an M9 strap of {net} is not upright: {line.strip()}")
        high = low if high == "*" else high
        straps[net].append((float(x) / scale, float(low) / scale, float(high) / scale))
for net, found in straps.items():
    if not found:
        sys.exit(f"bump_sources: no M9 strap of {net}")

# NEAREST STRAP OF ITS RAIL UNDER EACH BUMP
for net, (first_x, first_y) in FIRST.items():
    points = []
    y = first_y
    while y < height:
        x = first_x
        while x < width:
            below = [strap for strap in straps[net] if strap[1] <= y <= strap[2]]
            if not below:
                sys.exit(f"bump_sources: no M9 strap of {net} reaches y = {y}")
            nearest = min(below, key=lambda strap: abs(strap[0] - x))
            points.append(f'["M9", {nearest[0]:.2f}, {y:.2f}]')
            x += PITCH
        y += PITCH
    rows = [", ".join(points[index:index + 5]) for index in range(0, len(points), 5)]
    print(f"sources.{net} = [")
    for row in rows:
        print(f"    {row},")
    print("]")
