#!/usr/bin/env python3
"""Copies the ECO's final netlist with one gate of the patch planted wrong: the first AND2 of
the patch (an instance named eco_c...) becomes an OR2 of the same drive and threshold
flavour. The ECO's equivalence check must find it.

    mutate_eco_gate.py IN.v OUT.v
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"\bAND2x(\d+)_ASAP7_75t_(\w+)(\s+)(\\?eco_c\d+_\d+\b)")
match = pattern.search(text)
if match is None:
    sys.exit(f"mutate_eco_gate: no AND2 of the patch in {source}")
text = text[:match.start()] + f"OR2x{match.group(1)}_ASAP7_75t_{match.group(2)}{match.group(3)}{match.group(4)}" + text[match.end():]
open(target, "w").write(text)
print(f"mutate_eco_gate: {match.group(4)} is now an OR2")
