#!/usr/bin/env python3
"""Writes a digest of a stage's inputs, and touches the stamp only when the digest changes.

    stamp.py STAMP [--text WORDS] FILE...

Make rebuilds a stage when its stamp is newer than its output, so a stage runs again
when the content of an input changes, not its date.
"""

import hashlib
import pathlib
import sys


def main():
    arguments = sys.argv[1:]
    if not arguments:
        sys.exit("stamp: no stamp file given")
    stamp = pathlib.Path(arguments.pop(0))
    digest = hashlib.sha256()
    while arguments:
        item = arguments.pop(0)
        if item == "--text":
            digest.update(b"text\0" + arguments.pop(0).encode() + b"\0")
            continue
        path = pathlib.Path(item)
        if path.is_dir():
            files = sorted(entry for entry in path.rglob("*") if entry.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"stamp: input {item} is missing")
        for entry in files:
            digest.update(str(entry).encode() + b"\0")
            digest.update(hashlib.sha256(entry.read_bytes()).digest())
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
