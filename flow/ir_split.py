#!/usr/bin/env python3
import argparse
import heapq
import pathlib
import re
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_settings, setting  # noqa: E402

TOLERANCE = 0.02
GROUND = ("VSS",)
BUCKET = 2000
LARGEST = 8
PHYSICAL = re.compile(r"(FILLER|TAP|DECAP|PHY_)")
METALS = [f"M{number}" for number in range(1, 10)]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ORDER = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1"]


class Failure(Exception):
    pass


def lines_of(path):
    if not pathlib.Path(path).is_file():
        raise Failure(f"no file {path}")
    with open(path) as text:
        yield from enumerate(text, 1)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# SIGN-OFF OUTPUT
def read_csv(path, header, parse):
    rows = []
    for number, line in lines_of(path):
        fields = line.rstrip("\n").split(",")
        if number == 1:
            if fields != header:
                raise Failure(f"{path}:1: header is not {','.join(header)}")
            continue
        try:
            if len(fields) != len(header):
                raise ValueError
            rows.append(parse(fields))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line.strip()}'") from None
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def node(layer, x, y):
    if layer not in METALS:
        raise ValueError
    return (layer, round(float(x) * 1000), round(float(y) * 1000))


def segment(fields):
    current = float(fields[6])
    if not current >= 0:
        raise ValueError
    return node(*fields[0:3]), node(*fields[3:6]), current


def pin(fields):
    return fields[0].replace("\\", ""), fields[1], node(*fields[2:5]), float(fields[5])


def read_run(net_dir, net):
    """Supply, resistances (ohm per square or per cut) and source boxes that the analysis was given.

    They come from the script the sign-off ran for the net, so that they match its output.
    """
    path = pathlib.Path(net_dir) / f"{net}.tcl"
    found = {}
    for _, line in lines_of(path):
        match = re.match(r"set ::so::(volts|ohms|sources) (.*)", line)
        if match:
            found[match.group(1)] = match.group(2)
    if set(found) != {"volts", "ohms", "sources"}:
        raise Failure(f"{path}: no supply, resistances or sources")
    words = re.findall(r'"([^"]*)"', found["ohms"])
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', found["sources"])
    if not boxes:
        raise Failure(f"{path}: cannot parse the sources")
    return {"supply": float(found["volts"].strip('"')),
            "ohms": {layer: float(value) for layer, value in zip(words[::2], words[1::2])},
            "sources": [(layer, *(int(value) for value in box)) for layer, *box in boxes]}


def drop_of(run, net):
    """Drop in volts from a pin voltage: below the supply, or above ground."""
    return (lambda voltage: voltage) if net in GROUND else (lambda voltage: run["supply"] - voltage)


# TECHNOLOGY
def read_tech(path):
    """Node merge radius of each metal and the cut classes of each cut layer.

    The solver merges nodes closer than ten routing pitches, and counts a long cut of a cut
    class as that class's number of cuts.
    """
    radius = {}
    classes = defaultdict(list)
    layer = None
    for _, line in lines_of(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer in METALS and layer not in radius:
            radius[layer] = round(5 * min(float(value) for value in words[1:]) * 1000)
        elif words[:1] == ["CUTCLASS"] and "CUTS" in words:
            width = round(float(words[words.index("WIDTH") + 1]) * 1000)
            length = round(float(words[words.index("LENGTH") + 1]) * 1000) if "LENGTH" in words else None
            classes[layer].append((width, length, int(words[words.index("CUTS") + 1])))
    if set(radius) != set(METALS):
        raise Failure(f"{path}: no pitch for {sorted(set(METALS) - set(radius))}")
    return radius, classes


def cut_weight(width, height, classes):
    for side, length, cuts in classes:
        if (width == side and length in (None, height)) or (height == side and length in (None, width)):
            return cuts
    return 1


# LAYOUT
def via_rule(text):
    """Cut layer, cuts (centre and size) and metal boxes of a via of the DEF's VIAS section."""
    if "VIARULE" in text:
        number = lambda key, count: [int(value) for value in re.search(rf"\+ {key}((?:\s+-?\d+){{{count}}})", text).group(1).split()]
        cut_x, cut_y = number("CUTSIZE", 2)
        space_x, space_y = number("CUTSPACING", 2)
        rows, columns = number("ROWCOL", 2)
        bottom_x, bottom_y, top_x, top_y = number("ENCLOSURE", 4)
        bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        cuts = [(-half_x + cut_x // 2 + column * (cut_x + space_x), -half_y + cut_y // 2 + row * (cut_y + space_y), cut_x, cut_y)
                for row in range(rows) for column in range(columns)]
        boxes = {bottom: (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                 top: (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)}
        return {"cut": cut, "cuts": cuts, "boxes": boxes}

    rule = {"cut": None, "cuts": [], "boxes": {}}
    for layer, *corners in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x0, y0, x1, y1 = (int(value) for value in corners)
        if layer in METALS:
            rule["boxes"][layer] = (x0, y0, x1, y1)
        else:
            rule["cut"] = layer
            rule["cuts"].append(((x0 + x1) // 2, (y0 + y1) // 2, x1 - x0, y1 - y0))
    return rule


def read_macro(path, net):
    """Size and supply pin boxes of a macro's LEF, in DEF units."""
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    port = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}\b", text, re.S | re.M)
    if not size or not port:
        raise Failure(f"{path}: no SIZE or no pin {net}")
    boxes = []
    layer = None
    for line in port.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            boxes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
    return tuple(round(float(value) * 1000) for value in size.groups()), boxes


def place(box, x, y, size, orient):
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = size[0] - x1, size[0] - x0
    if orient in ("FS", "S"):
        y0, y1 = size[1] - y1, size[1] - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise Failure(f"macro orientation {orient} is not handled")
    return (x + x0, y + y0, x + x1, y + y1)


def read_layout(path, net, lef_dir):
    """The net's metal boxes by layer, its vias, and the supply pin boxes of the placed macros."""
    boxes = defaultdict(list)
    vias = []
    rules = {}
    macros = {}
    masters = {}
    section = None
    statement = []
    for _, line in lines_of(path):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"] and words[3] != "1000":
            raise Failure(f"{path}: {words[3]} units per micron, not 1000")
        if words[:2] == ["END", section]:
            if section == "SPECIALNETS":
                break
            section = None
        elif words[:1] and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
            section = words[0]
        elif section and words:
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text, statement = " ".join(statement), []
            words = text.split()
            if section == "VIAS":
                rules[words[1]] = via_rule(text)
            elif section == "COMPONENTS" and "(" in words:
                master = words[2]
                if master not in masters:
                    lef = pathlib.Path(lef_dir) / f"{master}.lef"
                    masters[master] = read_macro(lef, net) if lef.is_file() else None
                if masters[master]:
                    at = words.index("(")
                    size, pins = masters[master]
                    placed = [(layer, place(box, int(words[at + 1]), int(words[at + 2]), size, words[at + 4]))
                              for layer, box in pins]
                    macros[words[1].replace("\\", "")] = placed
                    for layer, box in placed:
                        boxes[layer].append(box)
            elif section == "SPECIALNETS" and words[1] == net:
                for part in text.split(" NEW ")[1:] + [text.split(" NEW ")[0]]:
                    match = re.search(r"(M\d) (\d+) \+ SHAPE \w+ ((?:\( [-\d*]+ [-\d*]+ \) ?)+)(\w+)?", part)
                    if not match:
                        raise Failure(f"{path}: cannot parse the {net} wiring '{part[:80]}'")
                    layer, width, corners, via = match.groups()
                    points = []
                    for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", corners):
                        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
                    if via:
                        if via not in rules:
                            raise Failure(f"{path}: via {via} is not in the VIAS section")
                        x, y = points[-1]
                        vias.append((x, y, rules[via]))
                        for metal, (x0, y0, x1, y1) in rules[via]["boxes"].items():
                            boxes[metal].append((x + x0, y + y0, x + x1, y + y1))
                    # A special wire stops at its end points, and its width spreads to the sides only.
                    half = int(width) // 2
                    for (xa, ya), (xb, yb) in zip(points, points[1:]):
                        across_x, across_y = half * (xa == xb), half * (ya == yb)
                        boxes[layer].append((min(xa, xb) - across_x, min(ya, yb) - across_y,
                                             max(xa, xb) + across_x, max(ya, yb) + across_y))
    if not vias:
        raise Failure(f"{path}: no special wiring for {net}")
    return boxes, vias, macros


class Index:
    """Boxes with a value each, in square buckets and largest first, for point queries."""

    def __init__(self, items):
        self.buckets = defaultdict(list)
        for box, value in sorted(items, key=lambda item: -area(item[0])):
            for i in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for j in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    self.buckets[i, j].append((box, value))

    def holding(self, x, y, other=None):
        """Every box that holds the point, and the other point if one is given."""
        other_x, other_y = other or (x, y)
        return [(box, value) for box, value in self.buckets.get((x // BUCKET, y // BUCKET), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3] and box[0] <= other_x <= box[2] and box[1] <= other_y <= box[3]]


# RESISTANCE
def claim(nodes, cuts, radius, on_centre):
    """Index of the node that takes each cut of an array the solver has split.

    The solver makes a node per cut and merges it into the first kept node, centre-line nodes
    first and then by position, whose square of the merge radius holds it.
    """
    order = numpy.argsort(cuts[:, 0], kind="stable")
    xs = cuts[order, 0]
    owner = numpy.full(len(cuts), -1)
    for number in sorted(range(len(nodes)), key=lambda number: (not on_centre(nodes[number]), nodes[number][1:])):
        _, x, y = nodes[number]
        window = order[numpy.searchsorted(xs, x - radius):numpy.searchsorted(xs, x + radius, side="right")]
        owner[window[(owner[window] < 0) & (numpy.abs(cuts[window, 1] - y) <= radius)]] = number
    left = owner < 0
    if left.any():
        points = numpy.array([one[1:] for one in nodes], dtype=float)
        owner[left] = ((cuts[left, None, :] - points[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
    return owner


def resistances(segments, boxes, vias, tech, sheet):
    """Ohms of every segment: a metal one from the box that holds it, a via from the cuts it takes."""
    radius, classes = tech
    metal = {layer: Index([(box, None) for box in set(layer_boxes)]) for layer, layer_boxes in boxes.items()}
    via_items = defaultdict(list)
    for number, (x, y, rule) in enumerate(vias):
        enclosures = rule["boxes"].values()
        union = (x + min(box[0] for box in enclosures), y + min(box[1] for box in enclosures),
                 x + max(box[2] for box in enclosures), y + max(box[3] for box in enclosures))
        via_items[rule["cut"]].append((union, number))
    via_index = {cut: Index(items) for cut, items in via_items.items()}

    def holder(one):
        held = metal[one[0]].holding(*one[1:]) if one[0] in metal else []
        return held[0][0] if held else None

    def on_centre(one):
        box = holder(one)
        return box is not None and (2 * one[1] == box[0] + box[2] or 2 * one[2] == box[1] + box[3])

    ohms = [0.0] * len(segments)
    arrays = defaultdict(list)
    for number, (node0, node1, _) in enumerate(segments):
        (layer0, x0, y0), (layer1, x1, y1) = node0, node1
        if layer0 == layer1:
            held = metal[layer0].holding(x0, y0, (x1, y1)) if layer0 in metal else []
            if not held:
                raise Failure(f"no {layer0} box of the layout holds the segment {describe(node0)} to {describe(node1)}")
            box = held[0][0]
            # A segment across a wide wire gets the wire's length as its width, as the solver models it.
            width = box[3] - box[1] if abs(x1 - x0) > abs(y1 - y0) else box[2] - box[0]
            ohms[number] = sheet[layer0] * max(abs(x1 - x0), abs(y1 - y0)) / width
            continue
        cut = f"V{min(layer0, layer1)[1:]}"
        held = via_index[cut].holding(x0, y0) + via_index[cut].holding(x1, y1) if cut in via_index else []
        if not held:
            raise Failure(f"no {cut} via of the layout holds the segment {describe(node0)} to {describe(node1)}")
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        _, one = min(held, key=lambda item: (vias[item[1]][0] - middle[0]) ** 2 + (vias[item[1]][1] - middle[1]) ** 2)
        arrays[one].append((min(node0, node1), max(node0, node1), number))

    for one, members in arrays.items():
        x, y, rule = vias[one]
        cut = rule["cut"]
        weights = [cut_weight(width, height, classes[cut]) for _, _, width, height in rule["cuts"]]
        if len(members) == 1:
            ohms[members[0][2]] = sheet[cut] / sum(weights)
            continue
        centres = numpy.array([(x + dx, y + dy) for dx, dy, _, _ in rule["cuts"]], dtype=float)
        lower = sorted({member[0] for member in members})
        upper = sorted({member[1] for member in members})
        owners = zip(claim(lower, centres, radius[lower[0][0]], on_centre),
                     claim(upper, centres, radius[upper[0][0]], on_centre))
        taken = defaultdict(int)
        for (low, high), weight in zip(owners, weights):
            taken[lower[low], upper[high]] += weight
        for low, high, number in members:
            ohms[number] = sheet[cut] / max(taken[low, high], 1)
    return ohms


# PATH
def describe(one):
    return f"{one[0]} {one[1] / 1000:.3f} {one[2] / 1000:.3f}"


def drops(nodes, adjacent, segments, ohms, sources):
    """Drop of every node from its sources: the least sum of I x R over the paths to it.

    Along a path that runs with the current every step adds up exactly, and any other
    path adds up to more, so the least sum is the drop and tells each segment's direction.
    """
    drop = [float("inf")] * len(nodes)
    queue = [(0.0, source) for source in sources]
    for source in sources:
        drop[source] = 0.0
    while queue:
        value, here = heapq.heappop(queue)
        if value > drop[here]:
            continue
        for there, number in adjacent[here]:
            reached = value + segments[number][2] * ohms[number]
            if reached < drop[there]:
                drop[there] = reached
                heapq.heappush(queue, (reached, there))
    return drop


def walk(start, adjacent, segments, drop, sources):
    """From the pin to a source, each step along the segment with the most current among those to a lower drop."""
    path = []
    here = start
    while here not in sources:
        upstream = [(segments[number][2], there, number) for there, number in adjacent[here]
                    if drop[there] < drop[here] and segments[number][2] > 0]
        if not upstream or len(path) > len(adjacent):
            return path, here
        _, here, number = max(upstream)
        path.append(number)
    return path, None


# POINTS
def choose(at, pins, net, loss):
    """The worst pin, the pin of an instance, the pin nearest X,Y, or the worst logic cell pin within R of X,Y."""
    if at == "worst":
        return max(pins, key=lambda one: loss(one[3]))
    match = re.fullmatch(r"(-?[\d.]+),(-?[\d.]+)(?:,([\d.]+))?", at.replace(" ", ""))
    if not match:
        found = [one for one in pins if one[0] == at.replace("\\", "")]
        if not found:
            raise Failure(f"no {net} pin of {at} in the voltage file")
        return found[0]
    x, y, reach = (round(float(value) * 1000) if value else None for value in match.groups())
    distance = lambda one: (one[2][1] - x) ** 2 + (one[2][2] - y) ** 2
    if reach is None:
        return min(pins, key=distance)
    near = [one for one in pins if distance(one) <= reach ** 2 and not PHYSICAL.match(one[0])]
    if not near:
        raise Failure(f"no logic cell pin within {at}")
    return max(near, key=lambda one: loss(one[3]))


def start_node(chosen, macros, index_of):
    """The grid node of a pin: the centre of the macro's supply bar nearest the pin, or the cell's rail node."""
    instance, _, at, _ = chosen
    if instance in macros:
        candidates = []
        for layer, (x0, y0, x1, y1) in macros[instance]:
            centre = (layer, (x0 + x1) // 2, (y0 + y1) // 2)
            if centre in index_of:
                candidates.append(((centre[1] - at[1]) ** 2 + (centre[2] - at[2]) ** 2, centre))
        if not candidates:
            raise Failure(f"no grid node at the centre of a supply bar of {instance}")
        return min(candidates)[1]
    if at in index_of:
        return at
    # The solver gives a pin between two nodes of its rail the voltage of the node at or before
    # it along the rail: on route-08, filler pins 0.09 to 0.108 um past a node read that node's
    # voltage, not that of the nearer node ahead, and a worst-pin path from the nearest node
    # missed the pin's drop by 2.27%. The nearest node stands in where no node lies before it.
    rail = [one for one in index_of if one[0] == at[0] and one[2] == at[2] and one[1] <= at[1]]
    if rail:
        return max(rail, key=lambda one: one[1])
    return min((one for one in index_of if one[0] == at[0]), key=lambda one: (one[1] - at[1]) ** 2 + (one[2] - at[2]) ** 2)


def report(net, chosen, start, least, path, segments, ohms, loss):
    instance, terminal, at, voltage = chosen
    pin_drop = loss(voltage)
    millivolts = defaultdict(float)
    lengths = defaultdict(float)
    for number in path:
        (layer0, x0, y0), (layer1, x1, y1), current = segments[number]
        layer = layer0 if layer0 == layer1 else f"V{min(layer0, layer1)[1:]}"
        millivolts[layer] += current * ohms[number] * 1000
        if layer0 == layer1:
            lengths[layer] += max(abs(x1 - x0), abs(y1 - y0)) / 1000
    lowest = max([ORDER.index(start[0])] + [ORDER.index(layer) for layer in millivolts])
    total = sum(millivolts.values())
    print(f"{net} pin {instance} {terminal} at {at[1] / 1000:.3f} {at[2] / 1000:.3f}, path from {describe(start)}")
    print(f"{'layer':<6} {'mV':>8} {'share':>7} {'length um':>10}")
    for layer in ORDER[:lowest + 1]:
        length = f" {lengths[layer]:10.2f}" if layer in METALS else ""
        print(f"{layer:<6} {millivolts[layer]:8.3f} {millivolts[layer] / pin_drop / 10:6.1f}%{length}")
    print(f"{'sum':<6} {total:8.3f} {total / pin_drop / 10:6.1f}% {sum(lengths.values()):10.2f}")
    print(f"largest I x R on the path ({len(path)} segments):")
    for number in sorted(path, key=lambda number: -segments[number][2] * ohms[number])[:LARGEST]:
        node0, node1, current = segments[number]
        print(f"  {describe(node0)} to {describe(node1)}: {current * 1000:.3f} mA x {ohms[number]:.4f} ohm "
              f"= {current * ohms[number] * 1000:.3f} mV")
    # The least sum over all paths must agree as well, which catches a bad current off the walked path.
    off = max(abs(total / 1000 - pin_drop), abs(least - pin_drop)) / pin_drop if pin_drop > 0 else float("inf")
    verdict = "PASS" if off <= TOLERANCE else "FAIL"
    print(f"{verdict} path sum {total:.3f} mV, least path sum {least * 1000:.3f} mV, pin drop {pin_drop * 1000:.3f} mV, "
          f"off by {off:.2%} (limit {TOLERANCE:.0%})")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net_dir")
    parser.add_argument("def_file")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--at", action="append", help="worst, INSTANCE, X,Y (nearest pin) or X,Y,R (worst logic pin within R um)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    net_dir = pathlib.Path(args.net_dir)
    segments = read_csv(net_dir / f"{args.net}.current.csv", CURRENT_HEADER, segment)
    pins = read_csv(net_dir / f"{args.net}.voltage.csv", VOLTAGE_HEADER, pin)
    run = read_run(net_dir, args.net)
    loss = drop_of(run, args.net)
    boxes, vias, macros = read_layout(args.def_file, args.net, setting(settings, "lef_dir"))
    ohms = resistances(segments, boxes, vias, read_tech(setting(settings, "tech_lef")), run["ohms"])

    # GRID
    index_of = {}
    adjacent = []
    for number, (node0, node1, _) in enumerate(segments):
        for one in (node0, node1):
            if one not in index_of:
                index_of[one] = len(index_of)
                adjacent.append([])
        adjacent[index_of[node0]].append((index_of[node1], number))
        adjacent[index_of[node1]].append((index_of[node0], number))
    nodes = list(index_of)
    sources = set()
    top = [one for one in nodes if one[0] in {source[0] for source in run["sources"]}]
    for layer, x0, y0, x1, y1 in run["sources"]:
        inside = [index_of[one] for one in top if one[0] == layer and x0 <= one[1] <= x1 and y0 <= one[2] <= y1]
        if not inside:
            raise Failure(f"no grid node in the source at {(x0 + x1) / 2000:.2f} {(y0 + y1) / 2000:.2f}")
        sources.update(inside)
    drop = drops(nodes, adjacent, segments, ohms, sources)

    # POINTS
    passed = True
    for at in args.at or ["worst"]:
        chosen = choose(at, pins, args.net, loss)
        start = start_node(chosen, macros, index_of)
        path, stop = walk(index_of[start], adjacent, segments, drop, sources)
        if stop is not None:
            print(f"FAIL the path from {describe(start)} stops at {describe(nodes[stop])} without reaching a source")
            passed = False
            continue
        passed &= report(args.net, chosen, start, drop[index_of[start]], path, segments, ohms, loss)
        print()
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
