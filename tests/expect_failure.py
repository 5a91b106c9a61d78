#!/usr/bin/env python3
"""Runs a check on a bad input and passes only if the check fails with every expected line.

    expect_failure.py EXPECTED -- COMMAND...
"""

import os
import pathlib
import signal
import subprocess
import sys

TIMEOUT_S = 1200


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit(__doc__)
    expected = [line for line in pathlib.Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    process = subprocess.Popen(sys.argv[3:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        print(f"0 passed, 1 failed: the check did not end within {TIMEOUT_S} s")
        return 1
    if process.returncode == 0:
        print(output)
        print(f"0 passed, 1 failed: the check passed {sys.argv[1]}, a bad input")
        return 1
    missing = [line for line in expected if line not in output]
    if missing:
        print(output)
        for line in missing:
            print(f"missing: {line}")
        print("0 passed, 1 failed: the check failed, but not for the expected reasons")
        return 1
    print(f"1 passed, 0 failed: the check rejects the bad input with all {len(expected)} expected findings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
