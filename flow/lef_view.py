#!/usr/bin/env python3
"""Writes the block's LEF abstract from the router's abstract of the drawn shapes.

    lef_view.py DRAWN.lef OUT.lef

Pins and the supply straps above the signal layers are kept as drawn. M1 up to the top signal
layer are blocked over the whole die but for the north-east keep-out and a notch at each pin.
"""

import argparse
import re
import subprocess
import sys

import klayout.db as db

DBU = 1000


def settings():
    names = ("tech_lef", "keepout", "signal_layers")
    script = "source flow/settings.tcl\n" + "".join(f"puts [concat {name} ${name}]\n" for name in names)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return {line.split()[0]: line.split()[1:] for line in text.splitlines() if line.strip()}


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["PITCH"] and layer not in pitches:
            pitches[layer] = float(words[1])
    return pitches


def units(value):
    return int(round(float(value) * DBU))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


# DRAWN ABSTRACT
def read_drawn(path, kept_layer):
    """The header lines, the macro's own lines, each pin's text and shapes, and the obstructions
    on the layers that kept_layer accepts."""
    drawn = {"header": [], "macro": None, "lines": [], "pins": [], "obstructions": {}}
    section = "header"
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if section == "header":
            if words[0] == "MACRO":
                drawn["macro"] = words[1]
                section = "macro"
            else:
                drawn["header"].append(line.rstrip())
        elif section == "macro":
            if words[0] == "PIN":
                pin = {"name": words[1], "lines": [line.rstrip()], "shapes": []}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END":
                section = "done"
            else:
                drawn["lines"].append(line.rstrip())
        elif section == "pin":
            pin["lines"].append(line.rstrip())
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, db.Box(*(units(value) for value in words[1:5]))))
            elif words == ["END", pin["name"]]:
                drawn["pins"].append(pin)
                section = "macro"
        elif section == "obs":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and kept_layer(layer):
                drawn["obstructions"].setdefault(layer, []).append(db.Box(*(units(value) for value in words[1:5])))
            elif words[0] == "END":
                section = "macro"
    if drawn["macro"] is None or section != "done":
        raise ValueError(f"{path} holds no whole MACRO")
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drawn")
    parser.add_argument("out")
    args = parser.parse_args()
    values = settings()
    top_signal = int(values["signal_layers"][0].split("-")[1].lstrip("M"))
    covered = [f"M{number}" for number in range(1, top_signal + 1)]

    def supply_layer(layer):
        match = re.fullmatch(r"M(\d+)", layer)
        return bool(match) and int(match[1]) > top_signal

    drawn = read_drawn(args.drawn, supply_layer)
    size = next((line.split() for line in drawn["lines"] if line.split()[0] == "SIZE"), None)
    if size is None:
        sys.exit(f"lef_view: {args.drawn} gives no SIZE")
    die = db.Box(0, 0, units(size[1]), units(size[3]))
    keepout = units(values["keepout"][0])
    keepout_box = db.Box(die.right - keepout, die.top - keepout, die.right, die.top)
    pitches = layer_pitches(values["tech_lef"][0])

    # COVER
    # A notch two pitches wide around each pin clears the spacing that wide metal needs,
    # so that the top's wire reaches the pin.
    obstructions = {}
    for layer in covered:
        region = db.Region(die) - db.Region(keepout_box)
        clearance = units(2 * pitches[layer])
        for pin in drawn["pins"]:
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    region -= db.Region(box.enlarged(clearance, clearance))
        boxes = [polygon.bbox() for polygon in region.decompose_convex_to_region(db.PreferredOrientation.PO_any.to_i()).each()]
        obstructions[layer] = sorted(boxes, key=lambda box: (box.bottom, box.left))
        if db.Region(boxes).area() != region.area():
            sys.exit(f"lef_view: the cover of {layer} does not fall into rectangles")

    # SUPPLY LAYERS
    # Above the signal layers only the straps are drawn. Those that are pins stay pins alone.
    pin_shapes = {}
    for pin in drawn["pins"]:
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(layer, db.Region()).insert(box)
    for layer, boxes in drawn["obstructions"].items():
        pins_here = pin_shapes.get(layer, db.Region())
        kept = [box for box in boxes if not (db.Region(box) - pins_here).is_empty()]
        if kept:
            obstructions[layer] = sorted(kept, key=lambda box: (box.bottom, box.left))

    with open(args.out, "w") as out:
        out.write("\n".join(drawn["header"]) + "\n\n")
        out.write(f"MACRO {drawn['macro']}\n")
        out.write("\n".join(drawn["lines"]) + "\n")
        for pin in drawn["pins"]:
            out.write("\n".join(pin["lines"]) + "\n")
        out.write("  OBS\n")
        for layer in sorted(obstructions, key=lambda name: int(name[1:])):
            out.write(f"    LAYER {layer} ;\n")
            for box in obstructions[layer]:
                out.write(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;\n")
        out.write("  END\n")
        out.write(f"END {drawn['macro']}\n\nEND LIBRARY\n")
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(obstructions.items(), key=lambda item: int(item[0][1:])))
    print(f"lef_view: {len(drawn['pins'])} pins, obstruction rectangles {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
