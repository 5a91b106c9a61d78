#!/usr/bin/env python3
"""Writes a copy of a netlist in which one register only holds its value, as if it had no reset.

    hold_register.py NETLIST OUT [--register NAME]

The register's data input is taken from its own output through a new inverter, because the
flops have an inverted output only.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", default="u_rsp.out_valid")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    pattern = re.compile(rf"(\s\\?{re.escape(args.register)}\S*\s*\()([^;]*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no register {args.register} in {args.netlist}")
    pins = match.group(2)
    output = re.search(r"\.QN\(\s*(\S+?)\s*\)", pins)
    if not output or ".D(" not in pins:
        sys.exit(f"register {args.register} has no QN and D pins")
    pins = re.sub(r"\.D\(\s*\S+?\s*\)", ".D(held_value)", pins, count=1)
    text = text[:match.start(2)] + pins + text[match.end(2):]
    inverter = f" INVx1_ASAP7_75t_R held_value_inverter (.A({output.group(1)}),\n    .Y(held_value));\nendmodule"
    text = re.sub(r"endmodule\s*$", inverter + "\n", text, count=1)
    pathlib.Path(args.out).write_text(text)
    print(f"register {args.register} holds its value")


if __name__ == "__main__":
    main()
