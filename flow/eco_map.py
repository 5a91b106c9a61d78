#!/usr/bin/env python3
"""A picture of the late change on the layout: the base's cells dim, the macros grey, the
ECO strip and the splinter band's channels framed, and the cells the ECO added coloured by
kind (patch logic red, restart flops yellow, their clock buffer white, planned buffers of the long
nets violet, repair buffers cyan, used spares green).

    eco_map.py ECO_DEF ECO_CHANGES ECO_CELLS OUT.png
"""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import component_box, read_lef, read_settings, setting  # noqa: E402
from check_outline import read_header  # noqa: E402
from eco_regions import CHANNELS, STRIP, kind  # noqa: E402
from ir_map import MARGIN, WHITE, Canvas  # noqa: E402

SCALE = 4
BASE = (70, 70, 70)
MACRO = (150, 150, 150)
COLOURS = {"patch logic": (230, 40, 40), "restart flops": (250, 220, 0), "repair buffers": (0, 200, 230),
           "spares used": (40, 210, 60), "clock buffer": (255, 255, 255), "planned buffers": (200, 80, 230)}


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    def_file, changes, cells, out = sys.argv[1:]
    settings = read_settings("flow/settings.tcl")
    lef_dir = pathlib.Path(setting(settings, "lef_dir"))
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / f"{name}.lef" for name in setting(settings, "macro_masters")]
    masters = read_lef(lefs)
    design = read_header(def_file)
    added = {}
    for line in pathlib.Path(changes).read_text().splitlines():
        words = line.split()
        if words and words[0] == "added":
            added[words[1]] = kind(words[1])
    for line in pathlib.Path(cells).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "spare":
            added[words[1]] = "spares used"
    if not added:
        raise ValueError(f"{changes}: no added cells")
    x0, y0, x1, y1 = design.die
    width = int((x1 - x0) * SCALE) + 2 * MARGIN
    height = int((y1 - y0) * SCALE) + 2 * MARGIN
    canvas = Canvas(width, height, (20, 20, 20))

    def pixels(box):
        bx0, by0, bx1, by1 = box
        return (MARGIN + int((bx0 - x0) * SCALE), MARGIN + int((y1 - by1) * SCALE),
                MARGIN + max(int((bx1 - x0) * SCALE), int((bx0 - x0) * SCALE) + 1),
                MARGIN + max(int((y1 - by0) * SCALE), int((y1 - by1) * SCALE) + 1))

    drawn = 0
    for layer in ("base", "new"):
        for name, entry in design.components.items():
            if entry.get("status") is None or entry["master"] not in masters:
                continue
            if entry["master"].startswith(("FILLER", "TAP", "DECAP")):
                continue
            new = name in added
            if (layer == "new") != new:
                continue
            box = component_box(design, masters, name)
            if new:
                px = pixels(box)
                canvas.fill(px[0] - 1, px[1] - 1, px[2] + 1, px[3] + 1, COLOURS[added[name]])
                drawn += 1
            elif masters[entry["master"]]["class"].startswith("BLOCK"):
                canvas.fill(*pixels(box), MACRO)
            else:
                canvas.fill(*pixels(box), BASE)
    missing = [name for name in added if name not in design.components]
    if missing:
        raise ValueError(f"{len(missing)} added cells are not in {def_file}, such as {missing[:3]}")
    for box in [STRIP] + CHANNELS:
        canvas.frame(*pixels(box), WHITE)
    canvas.save(out)
    print(f"eco_map: {drawn} added or used cells drawn into {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_map: FAIL {error}")
        sys.exit(1)
