#!/usr/bin/env python3
"""Copies a flat Verilog netlist with one output port turned into an inner wire.

    drop_port.py PORT IN.v OUT.v
"""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
head_end = text.index(");")
head = text[:head_end]
cut = re.sub(rf",\s*{port}\b", "", head)
cut = re.sub(rf"\b{port}\s*,", "", cut) if cut == head else cut
if cut == head:
    sys.exit(f"drop_port: {port} is not in the port list of {source}")
body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{port}\s*;)", r"\1wire\2", text[head_end:], count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port} in {source}")
open(target, "w").write(cut + body)
