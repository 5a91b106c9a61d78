#!/usr/bin/env python3
"""Writes a copy of a netlist in which one scan chain is cut halfway: that flop's scan input is tied low.
The copy also holds one plain flop outside the synchronizers, which full scan forbids.

    cut_scan_chain.py NETLIST OUT [--chain K]
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from scan_check import read_netlist, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    instances, loads = read_netlist(args.netlist)
    flops, _, end, findings = trace_chain(args.chain, instances, loads)
    if findings or end is None:
        sys.exit(f"chain {args.chain} of {args.netlist} is not whole: {findings}")
    victim = flops[len(flops) // 2]
    text = pathlib.Path(args.netlist).read_text()
    pattern = re.compile(rf"(\s{re.escape(victim)}\s*\([^;]*?\.SI\()([^()]*?)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"no scan input found on {victim}")
    end = text.rindex("endmodule")
    text = text[:end] + "  DFFHQNx1_ASAP7_75t_R planted_plain_flop (.CLK(core_clk), .D(1'b0));\n" + text[end:]
    pathlib.Path(args.out).write_text(text)
    print(f"chain {args.chain} cut at {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")


if __name__ == "__main__":
    main()
