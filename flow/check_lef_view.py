#!/usr/bin/env python3
"""Reads the block's LEF abstract back and holds it to the final DEF.

    check_lef_view.py BLOCK.lef FINAL.def

Rules: name, size, pins, shapes, supply, keep-out, cover. Each prints PASS or FAIL with its
findings; the exit status is 1 if any rule fails or the check cannot run.
"""

import argparse
import re
import subprocess
import sys

import klayout.db as db

DBU = 1000
COVER_SHARE = 0.99
SHOWN = 10


def settings():
    names = ("keepout", "signal_layers")
    script = "source flow/settings.tcl\n" + "".join(f"puts [concat {name} ${name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {line.split()[0]: line.split()[1:] for line in text.splitlines() if line.strip()}


def units(value, per_micron=1):
    return int(round(float(value) * DBU / per_micron))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def show_box(box):
    return f"{microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)}"


# LEF
def read_lef(path):
    macros = {}
    macro = pin = layer = section = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
            macros[words[1]] = macro
            section = "macro"
        elif macro is None:
            continue
        elif section == "macro" and words[0] == "SIZE":
            macro["size"] = (units(words[1]), units(words[3]))
        elif section == "macro" and words[0] == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif section == "macro" and words[0] == "OBS":
            section = "obs"
        elif section == "macro" and words == ["END", macro["name"]]:
            macro = None
        elif section == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].add((layer, db.Box(*(units(value) for value in words[1:5]))))
            elif words == ["END", pin["name"]]:
                section = "macro"
        elif section == "obs":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                macro["obstructions"].setdefault(layer, []).append(db.Box(*(units(value) for value in words[1:5])))
            elif words[0] == "END":
                section = "macro"
    return macros


# DEF
def place(box, x, y, orientation):
    turned = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px),
        "E": lambda px, py: (py, -px),
    }
    if orientation not in turned:
        raise ValueError(f"pin orientation {orientation} is not read")
    corners = [turned[orientation](box.left, box.bottom), turned[orientation](box.right, box.top)]
    return db.Box(corners[0][0] + x, corners[0][1] + y, corners[1][0] + x, corners[1][1] + y)


def read_def(path):
    design = {"name": None, "die": None, "pins": {}}
    scale = 1
    statement = []
    in_pins = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not in_pins:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                values = [units(value, scale) for value in re.findall(r"-?\d+", line)]
                design["die"] = db.Box(*values[:4])
            elif words[0] == "PINS":
                in_pins = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        statement.extend(words)
        if words[-1] != ";":
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        pin = {"direction": direction[1] if direction else "INPUT", "use": use[1] if use else "SIGNAL", "shapes": set()}
        for port in text.split("+ PORT")[1:] or [text]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                raise ValueError(f"pin {name} is not placed")
            x, y = units(placed[1], scale), units(placed[2], scale)
            for layer, *values in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = db.Box(*(units(value, scale) for value in values))
                pin["shapes"].add((layer, place(box, x, y, placed[3])))
        design["pins"][name] = pin
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    return design


# RULES
def report(rule, findings, summary):
    if findings:
        print(f"FAIL {rule}")
        for finding in findings[:SHOWN]:
            print(f"    {finding}")
        if len(findings) > SHOWN:
            print(f"    and {len(findings) - SHOWN} more")
        return 1
    print(f"PASS {rule}: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    values = settings()
    top_signal = int(values["signal_layers"][0].split("-")[1].lstrip("M"))
    signal_layers = [f"M{number}" for number in range(1, top_signal + 1)]

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    if design["name"] not in macros:
        print(f"FAIL name: the LEF has no macro {design['name']} (it has {' '.join(macros) or 'none'})")
        return 1
    macro = macros[design["name"]]
    print(f"PASS name: macro {macro['name']}")
    failed = 0

    die = design["die"]
    size = macro["size"] or (0, 0)
    failed += report("size", [] if (die.left, die.bottom) == (0, 0) and size == (die.width(), die.height()) else [
        f"LEF {microns(size[0])} x {microns(size[1])} um, DEF {microns(die.width())} x {microns(die.height())} um"
        f" from {microns(die.left)} {microns(die.bottom)}"], f"{microns(die.width())} x {microns(die.height())} um")

    lef_pins, def_pins = macro["pins"], design["pins"]
    names = [f"pin {name} is in the DEF, not in the LEF" for name in sorted(def_pins.keys() - lef_pins.keys())]
    names += [f"pin {name} is in the LEF, not in the DEF" for name in sorted(lef_pins.keys() - def_pins.keys())]
    failed += report("pins", names, f"{len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")

    common = sorted(lef_pins.keys() & def_pins.keys())
    shapes = []
    for name in common:
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                shapes.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            drawn = " ".join(f"{layer} {show_box(box)}" for layer, box in sorted(lef_pin["shapes"], key=str))
            placed = " ".join(f"{layer} {show_box(box)}" for layer, box in sorted(def_pin["shapes"], key=str))
            shapes.append(f"pin {name}: {drawn or 'no shape'} in the LEF, {placed or 'no shape'} in the DEF")
    failed += report("shapes", shapes, f"layers, shapes, directions and uses of {len(common)} pins")

    supply = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    low = [f"supply pin {name} has a shape on {layer}" for name in supply
           for layer, _ in lef_pins[name]["shapes"] if layer in signal_layers]
    if not supply:
        low.append("the LEF has no supply pin")
    failed += report("supply", low, f"{' '.join(sorted(supply))} on layers above {signal_layers[-1]}")

    keepout = units(values["keepout"][0])
    keepout_box = db.Box(die.right - keepout, die.top - keepout, die.right, die.top)
    inside = [f"{layer} obstruction {show_box(box)} lies in the keep-out"
              for layer in signal_layers for box in macro["obstructions"].get(layer, []) if box.overlaps(keepout_box)]
    inside += [f"pin {name} has a shape on {layer} in the keep-out" for name, pin in lef_pins.items()
               for layer, box in pin["shapes"] if layer in signal_layers and box.overlaps(keepout_box)]
    failed += report("keep-out", inside, f"nothing on {signal_layers[0]} to {signal_layers[-1]} in {show_box(keepout_box)}")

    cover = []
    wanted = (db.Region(die) - db.Region(keepout_box)).area()
    for layer in signal_layers:
        region = db.Region(macro["obstructions"].get(layer, []))
        share = region.area() / wanted
        if share < COVER_SHARE:
            cover.append(f"{layer} obstructions cover {100 * share:.2f}% of the die outside the keep-out")
        for name, pin in lef_pins.items():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer and not (region & db.Region(box)).is_empty():
                    cover.append(f"an obstruction on {layer} covers pin {name}")
    failed += report("cover", cover, f"{signal_layers[0]} to {signal_layers[-1]} blocked over at least"
                     f" {100 * COVER_SHARE:.0f}% of the die outside the keep-out, pins left free")

    print(f"check_lef_view: {'FAIL' if failed else 'PASS'} ({failed} of 7 rules failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"check_lef_view: FAIL, the check could not run: {error}")
        sys.exit(1)
