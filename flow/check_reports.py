#!/usr/bin/env python3
"""Holds the flow's logs and reports to a table of rules.

    check_reports.py RULES FLOW_DIR

Each rule names a file of the flow folder, require or forbid, a regular expression and its
meaning. A missing or empty file fails every rule on it, so a stage that did not run, or a
report that was not written, never passes.
"""

import pathlib
import re
import sys


def load_rules(path):
    rules = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("require", "forbid"):
            sys.exit(f"{path}:{number}: expected file, require or forbid, pattern, meaning")
        rules.append((fields[0], fields[1], re.compile(fields[2], re.MULTILINE), fields[3]))
    if not rules:
        sys.exit(f"{path}: no rules")
    return rules


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rules = load_rules(pathlib.Path(sys.argv[1]))
    folder = pathlib.Path(sys.argv[2])
    failures = 0
    texts = {}
    for name, kind, pattern, meaning in rules:
        if name not in texts:
            path = folder / name
            texts[name] = path.read_text(errors="replace") if path.is_file() else ""
        text = texts[name]
        if not text:
            print(f"FAIL {name}: missing or empty ({meaning})")
            failures += 1
            continue
        found = pattern.search(text)
        if kind == "require" and not found:
            print(f"FAIL {name}: no line matches '{pattern.pattern}' ({meaning})")
            failures += 1
        elif kind == "forbid" and found:
            line = text[found.start():].splitlines()[0]
            print(f"FAIL {name}: {meaning}: {line.strip()}")
            failures += 1
    checked = len(rules)
    print(f"{checked - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
