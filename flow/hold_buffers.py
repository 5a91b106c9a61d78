#!/usr/bin/env python3
"""Counts the hold buffers of a netlist by what they delay: the kinds of pins behind them and
the kind of driver ahead of them."""

import argparse
import collections
import pathlib
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "rd_out", "CON", "SN", "L", "H"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold", help="instance names of the hold buffers")
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()
header = re.search(r"^module\s+\w+.*?;(.*?)^\s*(?:wire|[A-Z])", text, re.S | re.M)
if not header:
    sys.exit("hold_buffers: no module header")
inputs, outputs = set(), set()
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", text, re.M):
    (inputs if direction == "input" else outputs).update(name.strip() for name in names.split(","))

# CONNECTIVITY
cells = {}
drivers = {}
loads = collections.defaultdict(list)
for cell, name, body in INSTANCE.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cells[name] = cell
    for pin, expression in PIN.findall(body):
        nets = [net.strip() for net in expression.strip("{}").split(",") if net.strip()]
        for net in nets:
            net = re.sub(r"\[\d+\]$", "", net) if net.split("[")[0] in inputs | outputs else net
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
if not cells:
    sys.exit("hold_buffers: no instances read")


def is_buffer(name):
    return cells[name].startswith("BUF")


def output_net(name):
    return next((net for net, (driver, pin) in drivers.items() if driver == name), None)


outputs_of = collections.defaultdict(list)
for net, (driver, pin) in drivers.items():
    outputs_of[driver].append(net)
inputs_of = collections.defaultdict(list)
for net, pins in loads.items():
    for name, pin in pins:
        inputs_of[name].append(net)


def sink_kinds(net, seen):
    kinds = set()
    if net.split("[")[0] in outputs:
        kinds.add("output port")
    for name, pin in loads.get(net, []):
        if is_buffer(name):
            if name not in seen:
                seen.add(name)
                for following in outputs_of[name]:
                    kinds |= sink_kinds(following, seen)
        elif cells[name].startswith("fakeram"):
            kinds.add("SRAM input")
        elif pin == "SI":
            kinds.add("scan input")
        elif pin == "D":
            kinds.add("flop data")
        else:
            kinds.add("logic input")
    return kinds


def source_kind(net):
    while True:
        if net.split("[")[0] in inputs:
            return "input port"
        if net not in drivers:
            return "undriven"
        name, pin = drivers[net]
        if not is_buffer(name):
            return "SRAM output" if cells[name].startswith("fakeram") else f"{cells[name].split('_')[0]} {pin}"
        net = inputs_of[name][0]


holds = [name for name in cells if name.startswith(args.prefix) and is_buffer(name)]
if not holds:
    sys.exit(f"hold_buffers: no buffer named {args.prefix}*")
by_sinks = collections.Counter()
by_source = collections.Counter()
for name in holds:
    by_sinks[", ".join(sorted(sink_kinds(outputs_of[name][0], {name})))] += 1
    source = source_kind(inputs_of[name][0])
    by_source["input port" if source == "input port" else "SRAM output" if source == "SRAM output" else "cell"] += 1

print(f"hold buffers {len(holds)}")
for kinds, count in by_sinks.most_common():
    print(f"ahead of {kinds}: {count}")
for kind, count in by_source.most_common():
    print(f"behind {kind}: {count}")
