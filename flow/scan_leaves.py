#!/usr/bin/env python3
"""Reports the scan chains of a final DEF by clock leaf and holds them to the leaf order.

    scan_leaves.py FINAL.def [--settings flow/settings.tcl] [--links FILE]
"""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import TRANSPARENT_CELLS, Report, net_of, read_def, read_lef, read_settings, setting  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
HOLD_PREFIX = "hold"
ECO_CLOCK_PREFIX = "clkbuf_eco"
LISTED_LINKS = 200


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = net_of(design)

    def master(self, inst):
        return self.masters[self.design.components[inst]["master"]]

    def is_scan_flop(self, inst):
        return inst != "PIN" and SCAN_FLOP.match(self.design.components[inst]["master"]) is not None

    def is_transparent(self, inst):
        return inst != "PIN" and TRANSPARENT_CELLS.match(self.design.components[inst]["master"]) is not None

    def direction(self, inst, pin):
        if inst == "PIN":
            return "INPUT" if self.design.pins.get(pin, {}).get("direction") == "OUTPUT" else "OUTPUT"
        return self.master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def signal_pin(self, inst, direction):
        return next((pin for pin, info in self.master(inst)["pins"].items()
                     if info["direction"] == direction and info["use"] == "SIGNAL"), None)

    def driver(self, net):
        return next(((inst, pin) for inst, pin in self.design.nets.get(net, [])
                     if self.direction(inst, pin) == "OUTPUT"), None)

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if self.direction(inst, pin) == "INPUT"]

    def output_net(self, inst):
        return self.pin_net.get((inst, "QN")) or self.pin_net.get((inst, "Q"))


# TRACING
def next_links(netlist, net, seen):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    reached = []
    for inst, pin in netlist.design.nets.get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out") and netlist.direction(inst, pin) == "INPUT":
                reached.append(("PIN", pin))
        elif pin == "SI" and netlist.is_scan_flop(inst):
            reached.append((inst, pin))
        elif netlist.is_transparent(inst) and netlist.direction(inst, pin) == "INPUT" and inst not in seen:
            seen.add(inst)
            output = netlist.pin_net.get((inst, netlist.signal_pin(inst, "OUTPUT")))
            if output:
                reached += next_links(netlist, output, seen)
    return reached


def walk_back(netlist, inst, pin):
    """The flop or port that drives a scan input or scan output, and the cells in between."""
    cells = []
    net = netlist.pin_net.get((inst, pin))
    while net is not None:
        source = netlist.driver(net)
        if source is None:
            return None, cells
        cell, output = source
        if cell == "PIN":
            return output, cells[::-1]
        if netlist.is_scan_flop(cell):
            return cell, cells[::-1]
        if not netlist.is_transparent(cell) or cell in cells:
            return None, cells
        cells.append(cell)
        net = netlist.pin_net.get((cell, netlist.signal_pin(cell, "INPUT")))
    return None, cells


def describe_link(netlist, chain, position, source, inst, pin):
    """A link with its cells, and which of them also drive loads off the scan path."""
    driver, cells = walk_back(netlist, inst, pin)
    shared = [cell for cell in cells
              if len(netlist.loads(netlist.pin_net.get((cell, netlist.signal_pin(cell, "OUTPUT"))))) != 1]
    holds = [cell for cell in cells if cell.startswith(HOLD_PREFIX)]
    return {"chain": chain, "position": position, "from": source, "to": pin if inst == "PIN" else inst,
            "driver": driver, "cells": cells, "holds": holds, "shared": shared}


def trace_chain(netlist, index):
    """The flops of chain index in order, its links, the port it ends at and what broke it."""
    port = next((name for name in netlist.design.pins if re.match(rf"^scan_in\\?\[{index}\\?\]$", name)), None)
    if port is None:
        return [], [], None, [f"chain {index} has no scan input"]
    flops = []
    links = []
    findings = []
    seen = set()
    net = netlist.design.pins[port]["net"]
    source = port
    end = None
    while True:
        reached = next_links(netlist, net, seen)
        if len(reached) != 1:
            findings.append(f"chain {index} forks or stops after {len(flops)} flops ({len(reached)} links)")
            break
        inst, pin = reached[0]
        link = describe_link(netlist, index, len(flops), source, inst, pin)
        if link["driver"] != source:
            driver = link["driver"] or "no flop or port"
            findings.append(f"chain {index}: {link['to']} is driven by {driver}, not by {source}")
        links.append(link)
        if inst == "PIN":
            end = pin
            break
        if inst in flops:
            findings.append(f"chain {index} loops at {inst}")
            break
        flops.append(inst)
        net = netlist.output_net(inst)
        if net is None:
            findings.append(f"chain {index} stops at {inst}, whose output is open")
            break
        source = inst
    if end is not None and not re.match(rf"^scan_out\\?\[{index}\\?\]$", end):
        findings.append(f"chain {index} ends at {end}")
        end = None
    return flops, links, end, findings


# LEAVES
def leaf_of(netlist, flop):
    net = netlist.pin_net.get((flop, "CLK"))
    driver = netlist.driver(net) if net else None
    return net or "-", driver[0] if driver else "-"


def runs_of(chains, leaves):
    """Runs of consecutive flops on one leaf, as (leaf, chain, first, last) with positions from 1."""
    runs = []
    for index, flops in chains.items():
        for position, flop in enumerate(flops, 1):
            leaf = leaves[flop][0]
            if runs and runs[-1][0] == leaf and runs[-1][1] == index and runs[-1][3] == position - 1:
                runs[-1][3] = position
            else:
                runs.append([leaf, index, position, position])
    return runs


def describe_run(run):
    _, chain, first, last = run
    return f"chain {chain} flop {first} alone" if first == last else f"chain {chain} flops {first}-{last}"


# RULES
def check_leaves(runs, drivers):
    by_leaf = defaultdict(list)
    for run in runs:
        by_leaf[run[0]].append(run)
    split = [(leaf, leaf_runs) for leaf, leaf_runs in by_leaf.items() if len(leaf_runs) > 1]
    print(f"    {len(by_leaf)} leaves, {len(split)} of them in more than one run")
    return [f"leaf {leaf} ({drivers[leaf]}) in {len(leaf_runs)} runs: "
            + ", ".join(describe_run(run) for run in leaf_runs) for leaf, leaf_runs in split]


def check_eco_leaves(netlist, runs, drivers):
    """A leaf of the late change's own clock buffer is one run that stands next to a run of a
    leaf under the same tree buffer, as the leaves under one tree buffer follow each other."""
    def parent(leaf):
        driver = drivers.get(leaf, "-")
        return netlist.pin_net.get((driver, "A")) if driver != "-" else None

    eco = sorted(leaf for leaf, driver in drivers.items() if driver.startswith(ECO_CLOCK_PREFIX))
    findings = []
    for leaf in eco:
        places = [index for index, run in enumerate(runs) if run[0] == leaf]
        if len(places) != 1:
            findings.append(f"ECO leaf {leaf} ({drivers[leaf]}) in {len(places)} runs")
            continue
        run = runs[places[0]]
        neighbours = [runs[index] for index in (places[0] - 1, places[0] + 1)
                      if 0 <= index < len(runs) and runs[index][1] == run[1]]
        if parent(leaf) is None or not any(parent(other[0]) == parent(leaf) for other in neighbours):
            beside = ", ".join(f"{other[0]} under {parent(other[0])}" for other in neighbours) or "nothing"
            findings.append(f"ECO leaf {leaf} ({drivers[leaf]}, under {parent(leaf)}) at "
                            f"{describe_run(run)} stands beside {beside}")
    print(f"    {len(eco)} leaves of the late change's clock buffers")
    return findings


def check_balance(chains, leaves, core_chains):
    lengths = {index: len(chains[index]) for index in core_chains if index in chains}
    if len(lengths) != len(core_chains):
        return [f"only chains {sorted(lengths)} of {core_chains[0]}-{core_chains[-1]} are traced"]
    sinks = defaultdict(int)
    for index in core_chains:
        for flop in chains[index]:
            sinks[leaves[flop][0]] += 1
    largest = max(sinks, key=sinks.get)
    shortest, longest = min(lengths.values()), max(lengths.values())
    spread = longest - shortest
    print(f"    chains {core_chains[0]}-{core_chains[-1]} hold {shortest} to {longest} flops, {spread} apart; "
          f"the largest core_clk leaf, {largest}, has {sinks[largest]} sinks")
    if spread > sinks[largest]:
        return [f"the core_clk chains differ by {spread} flops, more than the {sinks[largest]} of the largest leaf"]
    return []


def check_chains(netlist, chain_count, chains, ends, trace_findings):
    findings = list(trace_findings)
    whole = [index for index in range(chain_count) if ends.get(index)]
    if len(whole) != chain_count:
        findings.append(f"{len(whole)} whole chains, not {chain_count}")
    on_chain = defaultdict(list)
    for index, flops in chains.items():
        for flop in flops:
            on_chain[flop].append(index)
    scan_flops = {name for name in netlist.design.components
                  if netlist.is_scan_flop(name) and not name.startswith("spare")}
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        findings.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    twice = sorted(flop for flop, indices in on_chain.items() if len(indices) > 1)
    if twice:
        findings.append(f"{len(twice)} flops on more than one chain, such as {twice[0]}")
    return findings


def report_same_leaf_buffers(links, leaves):
    listed = [link for link in links if link["cells"] and link["same_leaf"]]
    holds = sum(len(link["holds"]) for link in listed)
    shared = sum(len(link["shared"]) for link in listed)
    print(f"    {len(listed)} same-leaf links hold {sum(len(link['cells']) for link in listed)} buffers, "
          f"{holds} of them hold buffers and {shared} with loads off the chain")
    for link in listed[:LISTED_LINKS]:
        print(f"    chain {link['chain']} link {link['position']} {link['from']} -> {link['to']} on "
              f"{leaves[link['to']][0]}: {', '.join(link['cells'])}")
    if len(listed) > LISTED_LINKS:
        print(f"    and {len(listed) - LISTED_LINKS} more")


# SUMMARY
def summarize(label, flops, links, leaves, locations):
    length = 0.0
    change_length = 0.0
    longest = 0.0
    for link in links:
        if link["from"] in locations and link["to"] in locations:
            first, second = locations[link["from"]], locations[link["to"]]
            distance = abs(first[0] - second[0]) + abs(first[1] - second[1])
            length += distance
            if link["same_leaf"] is not None and not link["same_leaf"]:
                change_length += distance
            longest = max(longest, distance)
    flop_links = [link for link in links if link["same_leaf"] is not None]
    port_links = [link for link in links if link["same_leaf"] is None]
    print(f"SCAN LEAVES {label} flops {len(flops)} leaves {len({leaves[flop][0] for flop in flops})} "
          f"changes {sum(1 for link in flop_links if not link['same_leaf'])} "
          f"same_leaf_buffers {sum(len(link['cells']) for link in flop_links if link['same_leaf'])} "
          f"change_buffers {sum(len(link['cells']) for link in flop_links if not link['same_leaf'])} "
          f"port_buffers {sum(len(link['cells']) for link in port_links)} "
          f"length_um {length:.1f} change_length_um {change_length:.1f} longest_um {longest:.1f} "
          f"hold_buffers {sum(len(link['holds']) for link in links)} "
          f"shared_buffers {sum(len(link['shared']) for link in links)}")


def write_links(path, links, leaves):
    lines = ["chain\tposition\tfrom\tto\tsame_leaf\tfrom_leaf\tto_leaf\tbuffers\thold_buffers\tshared_buffers"]
    for link in links:
        if not link["cells"]:
            continue
        from_leaf = leaves[link["from"]][0] if link["from"] in leaves else "-"
        to_leaf = leaves[link["to"]][0] if link["to"] in leaves else "-"
        lines.append("\t".join([str(link["chain"]), str(link["position"]), link["from"], link["to"],
                                "1" if link["same_leaf"] else "0", from_leaf, to_leaf, ",".join(link["cells"]),
                                str(len(link["holds"])), ",".join(link["shared"]) or "-"]))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    print(f"    {len(lines) - 1} links with buffers written to {path}")


# LAYOUT
def read_layout(def_file, settings_file):
    settings = read_settings(settings_file)
    lef_dir = pathlib.Path(setting(settings, "lef_dir"))
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / f"{name}.lef" for name in setting(settings, "macro_masters")]
    masters = read_lef(lefs)
    design = read_def(def_file)
    unknown = {entry["master"] for entry in design.components.values()} - set(masters)
    if unknown:
        raise ValueError(f"masters without LEF: {sorted(unknown)[:5]}")
    return settings, Netlist(design, masters)


def trace_chains(netlist, chain_count):
    """Flops and end port of each chain that holds any flop, all links, and what broke the chains."""
    chains = {}
    ends = {}
    links = []
    trace_findings = []
    for index in range(chain_count):
        flops, chain_links, end, findings = trace_chain(netlist, index)
        trace_findings += findings
        if flops:
            chains[index] = flops
            ends[index] = end
            links += chain_links
    if not chains:
        raise ValueError("no scan chain traced from the scan inputs")
    return chains, ends, links, trace_findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--links", help="TSV of every link with buffers")
    args = parser.parse_args()

    settings, netlist = read_layout(args.def_file, args.settings)
    design = netlist.design
    chain_count = setting(settings, "scan_chains", int)
    cfg_chain = setting(settings, "cfg_chain", int)

    # CHAINS
    chains, ends, links, trace_findings = trace_chains(netlist, chain_count)
    leaves = {flop: leaf_of(netlist, flop) for flops in chains.values() for flop in flops}
    drivers = {leaf: driver for leaf, driver in leaves.values()}
    for link in links:
        both = link["from"] in leaves and link["to"] in leaves
        link["same_leaf"] = leaves[link["from"]][0] == leaves[link["to"]][0] if both else None
    locations = {flop: (design.components[flop]["x"], design.components[flop]["y"])
                 for flop in leaves if design.components[flop]["status"]}

    # SUMMARY
    for index, flops in chains.items():
        summarize(f"chain {index}", flops, [link for link in links if link["chain"] == index], leaves, locations)
    summarize("total", [flop for flops in chains.values() for flop in flops], links, leaves, locations)
    if args.links:
        write_links(args.links, links, leaves)

    # RULES
    report = Report()
    runs = runs_of(chains, leaves)
    report.rule("leaves", check_leaves(runs, drivers))
    report.rule("eco_leaves", check_eco_leaves(netlist, runs, drivers))
    core_chains = [index for index in range(chain_count) if index != cfg_chain]
    report.rule("balance", check_balance(chains, leaves, core_chains))
    report.rule("chains", check_chains(netlist, chain_count, chains, ends, trace_findings))
    report_same_leaf_buffers(links, leaves)
    report.rule("same_leaf_buffers", [])
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
