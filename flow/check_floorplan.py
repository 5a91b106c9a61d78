#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

    check_floorplan.py PLACED.def [--settings flow/settings.tcl]

Rules: utilization, keep-out, pins, macros, scan, layers. Each prints PASS or FAIL with its
findings; the exit status is 1 if any rule fails or the check cannot run.
"""

import argparse
import fnmatch
import os
import pathlib
import re
import sys
from collections import defaultdict

LAYOUT_LAYERS = [f"M{number}" for number in range(1, 8)]
POSITION_TOLERANCE = 0.05
TRANSPARENT_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")


# SETTINGS
def read_settings(path):
    """Simple 'set NAME VALUE' lines of a Tcl settings file, with $NAME and $::env(NAME)."""
    values = {}

    def substitute(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ.get(match.group(1), ""), text)
        return re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)

    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        elif not value.startswith("["):
            values[name] = substitute(value)
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise KeyError(f"the settings lack '{name}'")
    value = settings[name]
    return [kind(item) for item in value] if isinstance(value, list) else kind(value)


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF
class Design:
    def __init__(self):
        self.unit = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.wires = []
        self.signal_layers = set()
        self.vias = {}
        self.nets = {}


def statements(lines):
    """Joins the lines of a DEF section into statements that end with ';'."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def points(text):
    return [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]


def read_def(path):
    design = Design()
    lines = pathlib.Path(path).read_text().splitlines()
    index = 0
    sections = {}
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design.unit = float(words[3])
        elif words[0] == "DIEAREA":
            corners = points(line)
            design.die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif words[0] == "ROW":
            design.rows.append(words)
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
            end = index + 1
            while not lines[end].strip().startswith(f"END {words[0]}"):
                end += 1
            sections[words[0]] = lines[index + 1:end]
            index = end
        index += 1
    unit = design.unit
    if design.die is None:
        raise ValueError("no DIEAREA")
    design.die = tuple(value / unit for value in design.die)

    for text in statements(sections.get("VIAS", [])):
        match = re.match(r"\s*-\s+(\S+)", text)
        if match:
            design.vias[match.group(1)] = re.findall(r"\b(M\d)\b", text)

    for text in statements(sections.get("COMPONENTS", [])):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if not match:
            continue
        entry = {"master": match.group(2), "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / unit,
                         y=int(place.group(3)) / unit, orient=place.group(4))
        design.components[match.group(1)] = entry

    for text in statements(sections.get("PINS", [])):
        match = re.match(r"\s*-\s+(\S+)", text)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        design.pins[match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else match.group(1),
        }

    for text in statements(sections.get("BLOCKAGES", [])):
        corners = points(text)
        kind = "placement" if "PLACEMENT" in text else re.search(r"LAYER\s+(\w+)", text).group(1)
        partial = "PARTIAL" in text or "SOFT" in text
        box = (corners[0][0] / unit, corners[0][1] / unit, corners[1][0] / unit, corners[1][1] / unit)
        design.blockages.append((kind, partial, box))

    for section in ("SPECIALNETS", "NETS"):
        for text in statements(sections.get(section, [])):
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            if section == "NETS":
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                design.nets[name] = members
            for part in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
                words = part.split()
                layer = words[0]
                width = float(words[1]) / unit if len(words) > 1 and re.match(r"^\d+$", words[1]) else 0.0
                corners = points(part)
                via = re.search(r"\)\s+([A-Za-z]\w*)\s*(?:$|NEW|;)", part)
                if section == "NETS":
                    design.signal_layers.add(layer)
                if corners:
                    xs = [x / unit for x, _ in corners]
                    ys = [y / unit for _, y in corners]
                    # A special wire ends at its last point, and a signal wire half its width beyond.
                    end = width / 2 if section == "NETS" else 0.0
                    across_x = width / 2 if min(xs) == max(xs) or section == "NETS" else end
                    across_y = width / 2 if min(ys) == max(ys) or section == "NETS" else end
                    design.wires.append((layer, (min(xs) - across_x, min(ys) - across_y,
                                                 max(xs) + across_x, max(ys) + across_y)))
                    if via:
                        via_layers = design.vias.get(via.group(1)) or re.findall(r"(\d)", via.group(1))[:2]
                        for via_layer in via_layers:
                            label = via_layer if via_layer.startswith("M") else f"M{via_layer}"
                            design.wires.append((label, (xs[-1], ys[-1], xs[-1], ys[-1])))
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def component_box(design, masters, name):
    entry = design.components[name]
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


# RULES
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, findings):
        if findings:
            self.failed += 1
            print(f"FAIL {name}")
            for finding in findings[:20]:
                print(f"    {finding}")
            if len(findings) > 20:
                print(f"    and {len(findings) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}")


def core_box(design, masters):
    boxes = []
    for words in design.rows:
        x, y = float(words[3]) / design.unit, float(words[4]) / design.unit
        site_count, step = int(words[7]), float(words[12]) / design.unit
        site = masters.get(words[2], {}).get("size", (0.054, 0.27))
        boxes.append((x, y, x + site_count * step, y + 0.27))
    for name, entry in design.components.items():
        if masters[entry["master"]]["class"].startswith("BLOCK") and entry["status"]:
            boxes.append(component_box(design, masters, name))
    if not boxes:
        raise ValueError("no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(design, masters, settings, core):
    target = 100 * setting(settings, "utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    used = 0.0
    for entry in design.components.values():
        if masters[entry["master"]]["class"] == "CORE SPACER":
            continue
        width, height = masters[entry["master"]]["size"]
        used += width * height
    area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * used / area
    print(f"    utilization {percent:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")
    if abs(percent - target) > tolerance:
        return [f"utilization {percent:.2f}% is off {target:.0f}% by more than {tolerance} points"]
    return []


def check_keepout(design, masters, settings):
    size = setting(settings, "keepout", float)
    die = design.die
    box = (die[2] - size, die[3] - size, die[2], die[3])
    findings = []
    for name, entry in design.components.items():
        if entry["status"] and overlaps(component_box(design, masters, name), box):
            findings.append(f"cell {name} ({entry['master']}) lies in the keep-out")
    for layer, shape in design.wires:
        if layer in LAYOUT_LAYERS and overlaps(shape, box) or (
                layer in LAYOUT_LAYERS and shape[0] == shape[2] and box[0] < shape[0] < box[2] and box[1] < shape[1] < box[3]):
            findings.append(f"a shape on {layer} at {shape[0]:.2f} {shape[1]:.2f} lies in the keep-out")
    for name, pin in design.pins.items():
        if pin["x"] is not None and box[0] <= pin["x"] <= box[2] and box[1] <= pin["y"] <= box[3]:
            findings.append(f"pin {name} lies in the keep-out")
    covered = {kind for kind, partial, blockage in design.blockages
               if not partial and blockage[0] <= box[0] and blockage[1] <= box[1]
               and blockage[2] >= box[2] and blockage[3] >= box[3]}
    for kind in ["placement"] + LAYOUT_LAYERS:
        if kind not in covered:
            findings.append(f"no hard {kind} blockage covers the keep-out")
    return findings


def side_of(design, pin):
    left, bottom, right, top = design.die
    if abs(pin["x"] - left) < POSITION_TOLERANCE:
        return "west"
    if abs(pin["x"] - right) < POSITION_TOLERANCE:
        return "east"
    if abs(pin["y"] - bottom) < POSITION_TOLERANCE:
        return "south"
    if abs(pin["y"] - top) < POSITION_TOLERANCE:
        return "north"
    return "inside"


def check_pins(design, masters, settings):
    sides = {side: setting(settings, f"{side}_ports") for side in ("west", "south", "north")}
    west_top = setting(settings, "west_pin_top", float)
    north_layers = setting(settings, "north_layers")
    caches = [component_box(design, masters, name) for name, entry in design.components.items()
              if entry["master"] == "fakeram7_128x64" and entry["status"]]
    south_limit = min((box[0] for box in caches), default=design.die[2])
    findings = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            findings.append(f"pin {name} is not placed")
            continue
        base = name.replace("\\", "")
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(base.split("[")[0], pattern) or fnmatch.fnmatchcase(base, pattern)
                         for pattern in patterns)]
        side = side_of(design, pin)
        if side == "east":
            findings.append(f"pin {name} is on the east edge")
        elif len(wanted) != 1:
            findings.append(f"pin {name} belongs to no side of the settings")
        elif side != wanted[0]:
            findings.append(f"pin {name} is on the {side} edge, not the {wanted[0]}")
        elif side == "west" and pin["y"] > west_top:
            findings.append(f"pin {name} is at y {pin['y']:.2f}, above the lower {west_top:.0f} um")
        elif side == "south" and pin["x"] > south_limit:
            findings.append(f"pin {name} is at x {pin['x']:.2f}, not west of the walk caches")
        elif side == "north" and pin["layer"] not in north_layers:
            findings.append(f"pin {name} is on {pin['layer']}, not on {' or '.join(north_layers)}")
        if pin["layer"] not in LAYOUT_LAYERS:
            findings.append(f"pin {name} is on {pin['layer']}, outside M1 to M7")
    return findings


def check_macros(design, masters, settings, core):
    channel = setting(settings, "channel", float)
    cache_gap = setting(settings, "cache_gap", float)
    findings = []

    def placed(master):
        found = [(component_box(design, masters, name), design.components[name]["orient"], name)
                 for name, entry in design.components.items() if entry["master"] == master]
        for box, orient, name in found:
            if orient is None or design.components[name]["status"] not in ("FIXED", "FIRM", "PLACED"):
                findings.append(f"macro {name} is not placed")
        return sorted(found)

    ways = placed("fakeram_256x128")
    if len(ways) != 8:
        findings.append(f"{len(ways)} splinter-cache ways, not 8")
    for index, (box, orient, name) in enumerate(ways):
        wanted = "FN" if index % 2 == 0 else "N"
        if orient != wanted:
            findings.append(f"way {name} is {orient}, not {wanted}, as the {'west' if wanted == 'FN' else 'east'} way of its pair")
        if abs(box[3] - core[3]) > POSITION_TOLERANCE:
            findings.append(f"way {name} tops at {box[3]:.3f}, not flush with the core edge at {core[3]:.3f}")
        if index > 0:
            gap = box[0] - ways[index - 1][0][2]
            if index % 2 == 1 and not channel - 2 <= gap <= channel + 2:
                findings.append(f"way {name} faces its pair across {gap:.2f} um, not a {channel:.0f} um channel")
            if index % 2 == 0 and abs(gap) > POSITION_TOLERANCE:
                findings.append(f"way {name} stands {gap:.2f} um from the back of the pair before it")

    caches = placed("fakeram7_128x64")
    if len(caches) != 8:
        findings.append(f"{len(caches)} walk-cache macros, not 8")
    columns = defaultdict(list)
    for box, orient, name in caches:
        columns[round(box[0], 2)].append((box, orient, name))
    if len(columns) != 2:
        findings.append(f"the walk caches stand in {len(columns)} columns, not 2")
    else:
        west, east = (sorted(columns[x], key=lambda item: item[0][1]) for x in sorted(columns))
        for column, wanted, cache in ((west, "FN", "gpsc"), (east, "N", "s2wc")):
            bottom = core[1]
            for box, orient, name in column:
                if orient != wanted:
                    findings.append(f"walk cache {name} is {orient}, not {wanted}")
                if cache not in name:
                    findings.append(f"walk cache {name} stands in the {cache} column")
                if abs(box[1] - bottom) > POSITION_TOLERANCE:
                    findings.append(f"walk cache {name} starts at y {box[1]:.3f}, not stacked from {bottom:.3f}")
                bottom = box[3] + cache_gap
        if abs(east[0][0][2] - core[2]) > POSITION_TOLERANCE:
            findings.append("the host walk-cache column does not stand on the east core edge")
        gap = east[0][0][0] - west[0][0][2]
        if not channel - 2 <= gap <= channel + 2:
            findings.append(f"the walk-cache columns face each other across {gap:.2f} um")
        if ways and west[0][0][0] < max(box[2] for box, _, _ in ways) and max(b[3] for b, _, _ in west) > min(b[1] for b, _, _ in ways):
            findings.append("the walk-cache columns overlap the splinter band")
    return findings


def net_of(design):
    """(instance, pin) -> net, and net -> members."""
    pin_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    return pin_net


def check_scan(design, masters, settings):
    chain_count = setting(settings, "scan_chains", int)
    cfg_chain = setting(settings, "cfg_chain", int)
    pin_net = net_of(design)
    findings = []

    def master(inst):
        return masters[design.components[inst]["master"]]

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if design.pins.get(pin, {}).get("direction") == "OUTPUT" else "OUTPUT"
        return master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_source(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            cell, pin = found
            if cell == "PIN":
                return pin
            name = design.components[cell]["master"]
            follow = "CLK" if name.startswith("ICG") else "A" if TRANSPARENT_CELLS.match(name) else None
            if follow is None:
                return None
            net = pin_net.get((cell, follow))
        return None

    def next_links(net, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        reached = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out") and design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    reached.append(("PIN", pin))
                continue
            name = design.components[inst]["master"]
            if pin == "SI" and name.startswith("SDF"):
                reached.append((inst, pin))
            elif TRANSPARENT_CELLS.match(name) and direction(inst, pin) == "INPUT" and inst not in seen:
                seen.add(inst)
                output = next(p for p, info in master(inst)["pins"].items()
                              if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL")
                if (inst, output) in pin_net:
                    reached += next_links(pin_net[(inst, output)], seen)
        return reached

    scan_flops = {name for name, entry in design.components.items()
                  if entry["master"].startswith("SDF") and not name.startswith("spare")}
    exempt = re.compile(r"sync_stage|reset_stage")
    plain = [name for name, entry in design.components.items()
             if entry["master"].startswith("DFF") and not exempt.search(name)]
    for name in plain:
        findings.append(f"flop {name} ({design.components[name]['master']}) has no scan twin")
    on_chain = defaultdict(int)
    inputs = sorted(name for name in design.pins if re.match(r"^scan_in\\?\[\d+\\?\]$", name))
    if len(inputs) != chain_count:
        findings.append(f"{len(inputs)} scan inputs, not {chain_count}")
    chains = 0
    for index in range(chain_count):
        port = next((name for name in inputs if re.search(rf"\[{index}\\?\]$", name)), None)
        if port is None:
            findings.append(f"chain {index} has no scan input")
            continue
        net = design.pins[port]["net"]
        flops = []
        end = None
        seen = set()
        while True:
            links = next_links(net, seen)
            if len(links) != 1:
                findings.append(f"chain {index} forks or stops after {len(flops)} flops ({len(links)} links)")
                break
            inst, pin = links[0]
            if inst == "PIN":
                end = pin
                break
            if inst in flops:
                findings.append(f"chain {index} loops at {inst}")
                break
            flops.append(inst)
            out = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
            if out is None:
                findings.append(f"chain {index} stops at {inst}, whose output is open")
                break
            net = out
        if end is None:
            continue
        if not re.search(rf"scan_out\\?\[{index}\\?\]$", end):
            findings.append(f"chain {index} ends at {end}")
        sources = {clock_source(inst) for inst in flops}
        wanted = "cfg_clk" if index == cfg_chain else "core_clk"
        if sources != {wanted}:
            findings.append(f"chain {index} holds flops of {sorted(str(s) for s in sources)}, not only {wanted}")
        for inst in flops:
            on_chain[inst] += 1
            if exempt.search(inst):
                findings.append(f"chain {index} holds the synchronizer stage {inst}")
        chains += 1
        print(f"    chain {index}: {len(flops)} flops on {'/'.join(sorted(str(s) for s in sources))}")
    if chains != chain_count:
        findings.append(f"{chains} whole chains, not {chain_count}")
    missing = scan_flops - set(on_chain)
    if missing:
        findings.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return findings


def check_layers(design, settings):
    findings = []
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        for layer in (low, high):
            if layer not in LAYOUT_LAYERS:
                findings.append(f"{name} reaches {layer}, outside M1 to M7")
    for layer in sorted(design.signal_layers - set(LAYOUT_LAYERS)):
        findings.append(f"signal wires on {layer}, outside M1 to M7")
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef_dir = pathlib.Path(setting(settings, "lef_dir"))
    lefs = [setting(settings, "tech_lef")] if "tech_lef" in settings else []
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [lef_dir / f"{name}.lef" for name in setting(settings, "macro_masters")]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    unknown = {entry["master"] for entry in design.components.values()} - set(masters)
    if unknown:
        raise ValueError(f"masters without LEF: {sorted(unknown)[:5]}")

    report = Report()
    core = core_box(design, masters)
    report.rule("utilization", check_utilization(design, masters, settings, core))
    report.rule("keepout", check_keepout(design, masters, settings))
    report.rule("pins", check_pins(design, masters, settings))
    report.rule("macros", check_macros(design, masters, settings, core))
    report.rule("scan", check_scan(design, masters, settings))
    report.rule("layers", check_layers(design, settings))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
