#!/usr/bin/env python3
"""Writes a copy of the ECO's final DEF in which the late change's clock buffer hangs on another
tree buffer, one whose leaves stand beside no run of the ECO leaf, so that the leaf check's ECO
rule must fail.

    move_eco_clock.py IN.def OUT.def [--settings flow/settings.tcl]
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from scan_leaves import ECO_CLOCK_PREFIX, leaf_of, read_layout, runs_of, trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings, netlist = read_layout(args.def_in, args.settings)
    chains, _, _, _ = trace_chains(netlist, int(re.search(r"set scan_chains (\d+)",
                                                          pathlib.Path(args.settings).read_text()).group(1)))
    leaves = {flop: leaf_of(netlist, flop) for flops in chains.values() for flop in flops}
    drivers = dict(leaves.values())
    buffers = sorted(driver for driver in drivers.values() if driver.startswith(ECO_CLOCK_PREFIX))
    if not buffers:
        sys.exit(f"{args.def_in} has no clock buffer of the late change")
    buffer = buffers[0]
    old_parent = netlist.pin_net[(buffer, "A")]
    runs = runs_of(chains, leaves)
    place = next(index for index, run in enumerate(runs) if drivers[run[0]] == buffer)
    beside = {netlist.pin_net.get((drivers[runs[index][0]], "A")) for index in (place - 1, place + 1)
              if 0 <= index < len(runs)}
    parents = sorted({netlist.pin_net.get((driver, "A")) for driver in drivers.values()} - beside - {old_parent, None})
    parents = [net for net in parents if "core_clk" in net]
    if not parents:
        sys.exit("no other tree buffer's net to move the clock buffer to")
    new_parent = parents[0]
    text = pathlib.Path(args.def_in).read_text()
    pin = f"( {buffer} A )"
    lines = text.split("\n")
    moved = 0
    net = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s*- (\S+) ", line)
        if match:
            net = match.group(1)
            if net == new_parent:
                lines[index] = line.replace(f"- {new_parent} ", f"- {new_parent} {pin} ", 1)
                moved += 1
        if net == old_parent and pin in line:
            lines[index] = line.replace(" " + pin, "", 1)
            moved += 1
        if "+ " in line or line.rstrip().endswith(";"):
            net = None
    if moved != 2:
        sys.exit(f"could not move {buffer}/A from {old_parent} to {new_parent}")
    pathlib.Path(args.def_out).write_text("\n".join(lines))
    print(f"{buffer}/A moved from {old_parent} to {new_parent}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
