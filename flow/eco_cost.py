#!/usr/bin/env python3
"""The late change's own cost: cells, registers and area of the walk contexts' module
synthesized alone from the base RTL and from the ECO RTL, and the difference in all and per
context.

    eco_cost.py BASE_RESULTS ECO_RESULTS CONTEXTS

Each results file holds lines 'cells N', 'registers N' and 'area A'. A file without all three
fails the run.
"""
import sys

KEYS = ("cells", "registers", "area")


def read(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] in KEYS:
                found[words[0]] = float(words[1])
    missing = [key for key in KEYS if key not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    base, eco = read(sys.argv[1]), read(sys.argv[2])
    contexts = int(sys.argv[3])
    print(f"{'':12} {'base':>10} {'ECO':>10} {'change':>10} {'a context':>10}")
    for key in KEYS:
        change = eco[key] - base[key]
        form = "{:10.1f}" if key == "area" else "{:10.0f}"
        print(f"{key:12} " + " ".join(form.format(v) for v in (base[key], eco[key], change, change / contexts)))
    gates = (eco["cells"] - eco["registers"]) - (base["cells"] - base["registers"])
    print(f"eco_cost: {eco['cells'] - base['cells']:.0f} cells in all, {eco['registers'] - base['registers']:.0f} of them "
          f"registers; {gates:.0f} gates, {gates / contexts:.1f} a context")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"eco_cost: FAIL {error}")
        sys.exit(1)
