#!/usr/bin/env python3
"""Writes an eqcheck job file for a netlist against the reference of gatesyn ref."""

import argparse
import pathlib
import sys

# Findings of gatesyn ref after which an x of the reference may take any value.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    findings = pathlib.Path(args.findings)
    if not findings.is_file():
        sys.exit(f"eqcheck_job: no findings file {findings}")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    if "stop" in kinds:
        sys.exit("eqcheck_job: the reference was not written (finding 'stop')")
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"hints: {quoted([args.hints])}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
    ]
    # Several clocks: the pulse and crossing guards cannot be kept, and are left to the
    # crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    pathlib.Path(args.job).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
