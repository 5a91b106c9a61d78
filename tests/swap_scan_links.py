#!/usr/bin/env python3
"""Writes a copy of a final DEF in which a flop of chain 0 and a flop of chain 1, on different
clock leaves, trade places on the chains.

    swap_scan_links.py IN.def OUT.def [--settings flow/settings.tcl] [--position P]
"""

import argparse
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from scan_leaves import leaf_of, read_layout, runs_of, trace_chains  # noqa: E402


def run_counts(chains, leaves):
    return Counter(run[0] for run in runs_of(chains, leaves))


def neighbour_leaves(flops, position, leaves):
    return {leaves[flops[index]][0] for index in (position - 1, position + 1) if 0 <= index < len(flops)}


def pick(chains, leaves, start):
    """The first flop of chain 0 from start, and the first of chain 1 from start, that stand
    alone on their leaf once swapped and whose leaves hold other flops too."""
    sinks = Counter(leaf for leaf, _ in leaves.values())
    first, second = chains[0], chains[1]
    for position in range(start, len(first) - 1):
        leaf = leaves[first[position]][0]
        if sinks[leaf] < 2:
            continue
        for other in range(start, len(second) - 1):
            other_leaf = leaves[second[other]][0]
            if (sinks[other_leaf] > 1 and other_leaf != leaf
                    and other_leaf not in neighbour_leaves(first, position, leaves)
                    and leaf not in neighbour_leaves(second, other, leaves)):
                return position, other
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--position", type=int, default=10, help="flop position on the chains, from 1")
    args = parser.parse_args()

    settings, netlist = read_layout(args.def_in, args.settings)
    chains, ends, _, findings = trace_chains(netlist, 2)
    if findings or not ends.get(0) or not ends.get(1):
        sys.exit(f"chains 0 and 1 of {args.def_in} are not whole: {findings}")
    leaves = {flop: leaf_of(netlist, flop) for flops in chains.values() for flop in flops}
    chosen = pick(chains, leaves, args.position - 1)
    if chosen is None:
        sys.exit("no pair of flops on different leaves to swap")
    position, other = chosen

    # SWAP
    # Each flop takes the other's scan input, and each flop's successor takes the other's, so
    # that both chains stay whole and only the order of the leaves changes.
    first, second = chains[0], chains[1]
    moved, taken = first[position], second[other]
    trades = {moved: taken, taken: moved,
              first[position + 1]: second[other + 1], second[other + 1]: first[position + 1]}
    before = run_counts(chains, leaves)
    first[position], second[other] = taken, moved
    after = run_counts(chains, leaves)
    split = [leaf for leaf in (leaves[moved][0], leaves[taken][0]) if after[leaf] > before[leaf]]
    if not split:
        sys.exit("the swap splits no leaf")

    pattern = re.compile(r"\(\s+(" + "|".join(re.escape(name) for name in trades) + r")\s+SI\s+\)")
    text = pathlib.Path(args.def_in).read_text()
    found = Counter()

    def trade(match):
        found[match.group(1)] += 1
        return f"( {trades[match.group(1)]} SI )"

    text = pattern.sub(trade, text)
    if any(found[name] != 1 for name in trades):
        sys.exit(f"scan inputs not found once each: {dict(found)}")
    pathlib.Path(args.def_out).write_text(text)
    print(f"swapped chain 0 flop {position + 1} {moved} ({leaves[moved][0]}) "
          f"with chain 1 flop {other + 1} {taken} ({leaves[taken][0]}); split leaves: {', '.join(split)}")


if __name__ == "__main__":
    main()
