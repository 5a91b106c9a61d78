#!/usr/bin/env python3
"""Sets each repair stage's hold estimate against the extracted slack, endpoint by endpoint.

    hold_gap.py PLACEMENT.rpt GLOBAL_ROUTE.rpt EXTRACTED.rpt [--margin PS] [--band PS]
"""

import argparse
import re
import statistics
import sys

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = ENDPOINT.match(line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"hold_gap: no endpoint slack in {path}")
    return slacks


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("global_route")
    parser.add_argument("extracted")
    parser.add_argument("--margin", type=float, default=10.0, help="the repair's hold margin in ps")
    parser.add_argument("--band", type=float, default=6.0, help="endpoints within this of the margin")
    args = parser.parse_args()

    extracted = read_slacks(args.extracted)
    print(f"{len(extracted)} endpoints extracted, worst {min(extracted.values()):.1f} ps")
    print("estimate      endpoints  mean    p50    p99    max   (estimate - extracted, ps)")
    for name, path in (("placement", args.placement), ("global_route", args.global_route)):
        estimate = read_slacks(path)
        held = sorted(estimate[endpoint] - extracted[endpoint] for endpoint in estimate
                      if endpoint in extracted and args.margin <= estimate[endpoint] < args.margin + args.band)
        if not held:
            sys.exit(f"hold_gap: no {name} endpoint within {args.band} ps of the margin")
        print(f"{name:13s} {len(held):9d} {statistics.mean(held):6.2f} {quantile(held, 0.5):6.2f}"
              f" {quantile(held, 0.99):6.2f} {held[-1]:6.2f}")
        print(f"HOLD GAP {name} {held[-1]:.2f}")


if __name__ == "__main__":
    main()
