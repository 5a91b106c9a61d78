#!/usr/bin/env python3
"""Holds the outline of a DEF to the utilization and aspect of the floorplan.

    check_outline.py DESIGN.def [--settings flow/settings.tcl]

Utilization counts cells, taps and macros over the core, leaving out fillers and decaps; it
must lie within the settings' tolerance of their target. The die must be wider than tall,
with an aspect within ASPECT_TOLERANCE of the settings' aspect.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Design, component_box, read_lef, read_settings, setting  # noqa: E402

ASPECT_TOLERANCE = 0.1
FILL = re.compile(r"^(FILLER|DECAP)")


def read_header(path):
    """Units, die, rows and placed components of a DEF, read up to the end of its components."""
    design = Design()
    with open(path) as lines:
        in_components = False
        statement = ""
        for line in lines:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END":
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                    if match:
                        entry = {"master": match.group(2), "status": None}
                        if place:
                            entry.update(status=place.group(1), x=int(place.group(2)) / design.unit,
                                         y=int(place.group(3)) / design.unit, orient=place.group(4))
                        design.components[match.group(1)] = entry
                    statement = ""
            elif words[0] == "UNITS":
                design.unit = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) / design.unit for value in re.findall(r"-?\d+", line)]
                design.die = tuple(values[:4])
            elif words[0] == "ROW":
                design.rows.append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
    if design.die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return design


def site_size(lefs, name):
    for path in lefs:
        match = re.search(rf"^SITE\s+{name}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text(), re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise ValueError(f"no SITE {name} in the cell LEFs")


def core_box(design, masters, site):
    """The box around every row and every placed macro."""
    boxes = []
    for words in design.rows:
        x, y = float(words[3]) / design.unit, float(words[4]) / design.unit
        count, step = int(words[7]), float(words[11]) / design.unit
        boxes.append((x, y, x + count * max(step, site[0]), y + site[1]))
    for name, entry in design.components.items():
        if masters[entry["master"]]["class"].startswith("BLOCK") and entry["status"]:
            boxes.append(component_box(design, masters, name))
    if not boxes:
        raise ValueError("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = pathlib.Path(setting(settings, "lef_dir"))
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / f"{name}.lef" for name in setting(settings, "macro_masters")]
    masters = read_lef(lefs)
    design = read_header(args.def_file)
    unknown = {entry["master"] for entry in design.components.values()} - set(masters)
    if unknown:
        raise ValueError(f"masters without LEF: {sorted(unknown)[:5]}")
    findings = []

    # UTILIZATION
    target = 100 * setting(settings, "utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    core = core_box(design, masters, site_size(lefs, setting(settings, "site")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for entry in design.components.values():
        master = masters[entry["master"]]
        area = master["size"][0] * master["size"][1]
        if FILL.match(entry["master"]):
            continue
        if master["class"].startswith("BLOCK"):
            used["macros"] += area
        elif entry["master"].startswith("TAPCELL"):
            used["taps"] += area
        else:
            used["cells"] += area
    utilization = 100 * sum(used.values()) / core_area
    print(f"    core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    print("    " + ", ".join(f"{kind} {area:.0f} um2" for kind, area in used.items()))
    print(f"    utilization {utilization:.2f}%, target {target:.0f}% +- {tolerance:.0f} points")
    if abs(utilization - target) > tolerance:
        findings.append(f"utilization {utilization:.2f}% is off {target:.0f}% by more than {tolerance:.0f} points")

    # ASPECT
    aspect_target = setting(settings, "aspect", float)
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    print(f"    die {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, "
          f"{aspect_target - ASPECT_TOLERANCE:.1f} to {aspect_target + ASPECT_TOLERANCE:.1f}")
    if width <= height:
        findings.append(f"the die is {width:.2f} um wide and {height:.2f} um tall, not wider than tall")
    if abs(aspect - aspect_target) > ASPECT_TOLERANCE + 1e-9:
        findings.append(f"aspect {aspect:.3f} lies outside {aspect_target - ASPECT_TOLERANCE:.1f} "
                        f"to {aspect_target + ASPECT_TOLERANCE:.1f}")

    for finding in findings:
        print(f"FAIL {finding}")
    print(f"outline: {'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
