#!/usr/bin/env python3
"""Runs the four-state reset bench in the simulator and passes only on its own pass line.

    xcheck.py --out DIR --simulate "COMMAND" FILES...

The bench names each control output that was unknown after reset; a simulation that stops
early, exits with an error or never prints its verdict fails.
"""

import argparse
import pathlib
import shlex
import subprocess
import sys

TIMEOUT_S = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_intermixed_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / "simulation.log"

    try:
        result = subprocess.run(shlex.split(args.simulate) + args.files, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL the simulation did not end within {TIMEOUT_S} s")
        return 1
    log.write_text(result.stdout)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("XCHECK")]
    for line in lines:
        print(f"    {line}")
    passed = result.returncode == 0 and "XCHECK PASS" in lines and len(lines) == 8
    if not passed:
        if result.returncode != 0:
            print(f"FAIL the simulation exited with {result.returncode} (see {log})")
        if "XCHECK PASS" not in lines and "XCHECK FAIL" not in "\n".join(result.stdout.splitlines()):
            print(f"FAIL the bench gave no verdict (see {log})")
    print(f"xcheck: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(1)
