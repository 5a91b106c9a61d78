#!/usr/bin/env python3
"""Copies a gate netlist with the uses of two input bits swapped, a change that an
equivalence check must find.

    mutate_netlist.py IN.v OUT.v
"""

import sys

FIRST = "iotlb_req_id[0]"
SECOND = "iotlb_req_id[1]"

source, target = sys.argv[1:3]
text = open(source).read()
head_end = text.index(");")
body = text[head_end:]
if FIRST not in body or SECOND not in body:
    sys.exit(f"mutate_netlist: {FIRST} or {SECOND} is not used in {source}")
body = body.replace(FIRST, "\0").replace(SECOND, FIRST).replace("\0", SECOND)
open(target, "w").write(text[:head_end] + body)
