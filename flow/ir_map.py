#!/usr/bin/env python3
import argparse
import pathlib
import struct
import sys
import zlib
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from ir_split import VOLTAGE_HEADER, Failure, drop_of, pin, read_csv, read_run  # noqa: E402

PIXELS_PER_UM = 2
MARGIN = 10
LIMIT_MV = 21.0
EMPTY = (45, 45, 45)
OVER = (255, 0, 255)
WHITE = (255, 255, 255)
STOPS = [(0.0, (20, 20, 130)), (0.3, (0, 130, 255)), (0.55, (0, 200, 110)), (0.8, (250, 220, 0)), (1.0, (220, 0, 0))]
GLYPHS = {  # 3 x 5 pixels, row by row from the top
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ">": "100010001010100", "m": "000110111101101",
    "V": "101101101101010", "u": "000101101101111", "%": "101001010100101", "D": "110101101101110",
    "S": "111100111001111", " ": "000000000000000", ".": "000000000000010",
}


# PICTURE
class Canvas:
    def __init__(self, width, height, colour):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(colour) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            self.pixels[(y * self.width + x0) * 3:(y * self.width + x1) * 3] = bytes(colour) * max(0, x1 - x0)

    def frame(self, x0, y0, x1, y1, colour):
        for box in ((x0, y0, x1, y0 + 1), (x0, y1 - 1, x1, y1), (x0, y0, x0 + 1, y1), (x1 - 1, y0, x1, y1)):
            self.fill(*box, colour)

    def text(self, x, y, words, colour, size=2):
        for character in words:
            for bit, on in enumerate(GLYPHS[character]):
                if on == "1":
                    column, row = bit % 3, bit // 3
                    self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 4 * size

    def save(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))
        chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return STOPS[-1][1]


def legend(canvas, x, y, ticks, unit, colour_of, over=None):
    """A colour bar 200 pixels long with labelled ticks, and an 'over' swatch if given."""
    for step in range(200):
        canvas.fill(x + step, y, x + step + 1, y + 10, colour_of(step / 199))
    canvas.frame(x - 1, y - 1, x + 201, y + 11, WHITE)
    for fraction, label in ticks:
        canvas.fill(x + round(fraction * 199), y + 11, x + round(fraction * 199) + 1, y + 14, WHITE)
        canvas.text(x + round(fraction * 199) - 4 * len(label) + 1, y + 16, label, WHITE)
    if over:
        canvas.fill(x + 215, y, x + 235, y + 10, OVER)
        canvas.text(x + 240, y, over, WHITE)
    canvas.text(x + 215, y + 16, unit, WHITE)


def scale_bar(canvas, x, y, microns):
    canvas.fill(x, y, x + microns * PIXELS_PER_UM, y + 3, WHITE)
    canvas.text(x, y + 6, f"{microns}um", WHITE)


# MAP
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net_dir")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--tile", type=float, default=2.0, help="tile side in um")
    parser.add_argument("--die", default="264.87,177.12", help="die width,height in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width_um, height_um = (float(value) for value in args.die.split(","))
    pins = read_csv(pathlib.Path(args.net_dir) / f"{args.net}.voltage.csv", VOLTAGE_HEADER, pin)
    loss = drop_of(read_run(args.net_dir, args.net), args.net)
    millivolts_of = lambda voltage: 1000 * loss(voltage)
    # TILES
    tile = round(args.tile * 1000)
    worst = defaultdict(float)
    for _, _, (_, x, y), voltage in pins:
        if not (0 <= x <= width_um * 1000 and 0 <= y <= height_um * 1000):
            raise Failure(f"a pin at {x / 1000:.3f} {y / 1000:.3f} lies outside the die")
        worst[x // tile, y // tile] = max(worst[x // tile, y // tile], millivolts_of(voltage))
    top = max(pins, key=lambda one: millivolts_of(one[3]))

    # PICTURE
    map_width, map_height = round(width_um * PIXELS_PER_UM), round(height_um * PIXELS_PER_UM)
    canvas = Canvas(map_width + 2 * MARGIN, map_height + 2 * MARGIN + 50, (0, 0, 0))
    canvas.fill(MARGIN, MARGIN, MARGIN + map_width, MARGIN + map_height, EMPTY)
    side = args.tile * PIXELS_PER_UM
    for (i, j), millivolts in worst.items():
        colour = OVER if millivolts > LIMIT_MV else ramp(millivolts / LIMIT_MV)
        # North up: the picture's rows run from the top of the die.
        canvas.fill(MARGIN + round(i * side), MARGIN + map_height - round((j + 1) * side),
                    MARGIN + round((i + 1) * side), MARGIN + map_height - round(j * side), colour)
    canvas.frame(MARGIN - 1, MARGIN - 1, MARGIN + map_width + 1, MARGIN + map_height + 1, WHITE)

    # WORST PIN
    x = MARGIN + round(top[2][1] / 1000 * PIXELS_PER_UM)
    y = MARGIN + map_height - round(top[2][2] / 1000 * PIXELS_PER_UM)
    canvas.frame(x - 7, y - 7, x + 8, y + 8, WHITE)
    canvas.frame(x - 8, y - 8, x + 9, y + 9, (0, 0, 0))

    # LEGEND
    below = MARGIN + map_height + 12
    canvas.text(MARGIN, below, args.net, WHITE)
    ticks = [(step / 3, f"{LIMIT_MV * step / 3:g}") for step in range(4)]
    legend(canvas, MARGIN + 40, below, ticks, "mV", ramp, over=f">{LIMIT_MV:g}")
    scale_bar(canvas, MARGIN + map_width - 50 * PIXELS_PER_UM, below, 50)
    canvas.save(args.output)

    over = sum(1 for millivolts in worst.values() if millivolts > LIMIT_MV)
    print(f"{args.net}: worst drop {millivolts_of(top[3]):.1f} mV at {top[0]} ({top[2][1] / 1000:.2f}, {top[2][2] / 1000:.2f}), "
          f"{over} of {len(worst)} {args.tile:g} um tiles above {LIMIT_MV:g} mV, wrote {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
