#!/usr/bin/env python3
"""Each cell the late change added outside the ECO strip and the band's channels, with the net it
serves: from the first driver ahead of it that is not an added buffer, to the pins behind it that
are not added buffers.

    eco_outside.py ECO_NETLIST ECO_DEF ECO_CHANGES OUT

ECO_NETLIST and ECO_DEF are the ECO stage's final netlist and DEF, ECO_CHANGES its
eco_changes.txt ('added NAME MASTER' lines). The regions are eco_regions.py's. The kind of a
repair cell comes from the name the repair gives it: rebuffer (setup), load_slew (slew), hold;
the ECO stage names its planned buffers of long nets ecowire and its clock buffer clkbuf_eco;
remap names gates that the setup repair rebuilt from the patch's cones.
OUT gets one line per cell; a cell outside whose kind or driver is not known fails the run.
"""
import hashlib
import pathlib
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch as ep  # noqa: E402
from eco_regions import PLACED, STRIP, region  # noqa: E402

KINDS = (("rebuffer", "setup"), ("load_slew", "slew"), ("hold", "hold"), ("eco_c", "patch logic"), ("remap", "patch logic"),
         ("ecowire", "planned"), ("clkbuf_eco", "clock buffer"))


def kind_of(name):
    if ".restart" in name:
        return "restart flop"
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return None


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    netlist_path, def_path, changes_path, out_path = sys.argv[1:]
    views = ep.settings()
    directions = ep.pin_directions(views["cell_lefs"] + views["macro_lefs"])
    netlist = ep.Netlist(netlist_path, directions)
    positions = {}
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = PLACED.match(line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    positions = {name: (x / units, y / units) for name, (x, y) in positions.items()}
    added = {}
    for line in open(changes_path):
        words = line.split()
        if len(words) >= 3 and words[0] == "added":
            added[words[1].replace("\\", "")] = words[2]
    if not added:
        raise ValueError(f"{changes_path}: no added cells")
    buffers = {name for name in added if kind_of(name) in ("setup", "slew", "hold", "planned")}

    def output_net(inst):
        master, pins = netlist.insts[inst]
        return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"][0]

    def input_net(inst):
        master, pins = netlist.insts[inst]
        nets = [net for pin, net in pins.items() if directions[master].get(pin) == "INPUT"]
        if len(nets) != 1:
            raise ValueError(f"{inst}: a repair cell with {len(nets)} inputs")
        return nets[0]

    def origin(inst):
        net = input_net(inst)
        for _ in range(256):
            driver = netlist.driver.get(net)
            if driver is None:
                raise ValueError(f"{inst}: net {net} ahead of it has no driver")
            if driver[0] == "port":
                return f"port {net}"
            if driver[0] not in buffers:
                return f"{driver[0]}/{driver[1]}"
            net = input_net(driver[0])
        raise ValueError(f"{inst}: no driver within 256 buffers")

    def sinks(inst):
        found = []
        stack = [output_net(inst)]
        while stack:
            net = stack.pop()
            for load, pin in netlist.loads.get(net, []):
                if load in buffers:
                    stack.append(output_net(load))
                else:
                    found.append(f"{load}/{pin}")
        return sorted(found)

    def where(name):
        if name.startswith("port "):
            return "port"
        inst = name.rsplit("/", 1)[0]
        if inst not in positions:
            return "?"
        return region(*positions[inst])

    rows = []
    counts = Counter()
    for name in sorted(added, key=lambda n: (kind_of(n) or "", n)):
        if name not in netlist.insts:
            continue
        if name not in positions:
            raise ValueError(f"{name} is not placed in {def_path}")
        x, y = positions[name]
        if region(x, y) != "elsewhere":
            continue
        kind = kind_of(name)
        if kind is None:
            raise ValueError(f"{name}: added outside the strip and channels, of no known kind")
        counts[kind] += 1
        start = origin(name) if name in buffers else "-"
        ends = sinks(name) if name in buffers else []
        ours = [pin for pin in ends if pin.startswith("eco_c") or ".restart" in pin]
        first = (ours or ends or ["-"])[0]
        below = STRIP[1] - y
        rows.append(f"{name}\t{added[name]}\t{kind}\t{x:.2f}\t{y:.2f}\t{below:.1f}\t{start}\t{where(start)}\t"
                    f"{len(ends)}\t{len(ours)}\t{first}\t{where(first) if ends else '-'}")
    with open(out_path, "w") as stream:
        stream.write("# Cells the late change added outside the ECO strip and the band's channels.\n")
        digest = hashlib.sha256(pathlib.Path(def_path).read_bytes()).hexdigest()
        stream.write("# Written by flow/eco_outside.py (make eco-outside) from the ECO stage's netlist, DEF and\n")
        stream.write(f"# eco_changes.txt; DEF sha256 {digest[:16]}.\n")
        stream.write("# " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + "\n")
        stream.write("# um_below_strip: below the strip's lower edge (negative: above it). pins_behind: the pins\n")
        stream.write("# the cell reaches through added buffers; of_the_patch: those of patch cells and restart flops;\n")
        stream.write("# pin_behind: the first of the patch's, else the first of all.\n")
        stream.write("# cell\tmaster\tkind\tx_um\ty_um\tum_below_strip\tdriver_ahead\tits_region\t"
                     "pins_behind\tof_the_patch\tpin_behind\tits_region\n")
        stream.write("\n".join(rows) + "\n")
    print(f"eco_outside: {len(rows)} cells outside the strip and channels: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"eco_outside: FAIL {error}")
        sys.exit(1)
