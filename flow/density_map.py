#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import component_box, read_lef, read_settings, setting  # noqa: E402
from check_outline import read_header, site_size  # noqa: E402
from ir_map import EMPTY, MARGIN, PIXELS_PER_UM, WHITE, Canvas, legend, ramp, scale_bar  # noqa: E402

EXCLUDED = re.compile(r"^(FILLER|TAP|DECAP)")
TILE_UM = 10.0
BAND_UM = 20.0
MACRO = (150, 150, 150)
LEAST_FREE = 0.1


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("-o", "--output", required=True)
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
    _, row_height = site_size(lefs, setting(settings, "site"))
    width_um, height_um = design.die[2] - design.die[0], design.die[3] - design.die[1]

    # CELLS AND FREE AREA
    # A cell's area goes to the tile of its centre, as a cell is far smaller than a tile.
    macros = []
    cells = defaultdict(float)
    for name, entry in design.components.items():
        if entry["status"] is None or EXCLUDED.match(entry["master"]):
            continue
        box = component_box(design, masters, name)
        if masters[entry["master"]]["class"].startswith("BLOCK"):
            macros.append(box)
            continue
        width, height = masters[entry["master"]]["size"]
        cells[int((box[0] + box[2]) / 2 // TILE_UM), int((box[1] + box[3]) / 2 // TILE_UM)] += width * height
    rows = []
    for words in design.rows:
        x, y = float(words[3]) / design.unit, float(words[4]) / design.unit
        rows.append((x, y, x + int(words[7]) * float(words[11]) / design.unit, y + row_height))
    columns, lines = int(width_um // TILE_UM) + 1, int(height_um // TILE_UM) + 1
    free = {}
    for i in range(columns):
        for j in range(lines):
            tile = (i * TILE_UM, j * TILE_UM, (i + 1) * TILE_UM, (j + 1) * TILE_UM)
            rows_in = [row for row in rows if overlap(row, tile)]
            free[i, j] = sum(overlap(row, tile) for row in rows_in) - sum(
                overlap((max(row[0], macro[0]), max(row[1], macro[1]), min(row[2], macro[2]), min(row[3], macro[3])), tile)
                for row in rows_in for macro in macros if overlap(row, macro))

    # PICTURE
    map_width, map_height = round(width_um * PIXELS_PER_UM), round(height_um * PIXELS_PER_UM)
    canvas = Canvas(map_width + 2 * MARGIN, map_height + 2 * MARGIN + 50, (0, 0, 0))
    canvas.fill(MARGIN, MARGIN, MARGIN + map_width, MARGIN + map_height, EMPTY)
    to_x = lambda x: MARGIN + round(x * PIXELS_PER_UM)
    to_y = lambda y: MARGIN + map_height - round(y * PIXELS_PER_UM)
    for (i, j), area in free.items():
        if area >= LEAST_FREE * TILE_UM ** 2:
            x0, y0 = i * TILE_UM, j * TILE_UM
            canvas.fill(to_x(x0), to_y(min(y0 + TILE_UM, height_um)), to_x(min(x0 + TILE_UM, width_um)), to_y(y0),
                        ramp(cells[i, j] / area))
    for x0, y0, x1, y1 in macros:
        canvas.fill(to_x(x0), to_y(y1), to_x(x1), to_y(y0), MACRO)
    canvas.frame(MARGIN - 1, MARGIN - 1, MARGIN + map_width + 1, MARGIN + map_height + 1, WHITE)
    below = MARGIN + map_height + 12
    legend(canvas, MARGIN + 40, below, [(0, "0"), (0.5, "50"), (1, "100")], "%", ramp)
    scale_bar(canvas, MARGIN + map_width - 50 * PIXELS_PER_UM, below, 50)
    canvas.save(args.output)

    # COLUMN BANDS
    # Density is cell area over the row area outside the macros.
    print(f"standard-cell density by {BAND_UM:g} um column band, west to east ({args.def_file})")
    print(f"{'band um':<14} {'cells um2':>10} {'free um2':>10} {'density':>8}")
    ratio = round(BAND_UM / TILE_UM)
    totals = [0.0, 0.0]
    for band in range(0, columns, ratio):
        area = sum(cells[i, j] for i in range(band, band + ratio) for j in range(lines))
        room = sum(free.get((i, j), 0.0) for i in range(band, band + ratio) for j in range(lines))
        totals = [totals[0] + area, totals[1] + room]
        density = f"{100 * area / room:7.1f}%" if room > 0 else "       -"
        print(f"{band * TILE_UM:5.0f} to {min((band + ratio) * TILE_UM, width_um):6.1f} {area:10.1f} {room:10.1f} {density}")
    print(f"{'all':<14} {totals[0]:10.1f} {totals[1]:10.1f} {100 * totals[0] / totals[1]:7.1f}%")
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a map that cannot be drawn fails
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)
