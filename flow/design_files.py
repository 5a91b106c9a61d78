#!/usr/bin/env python3
"""Prints the RTL files that design.json lists, in order."""

import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "design.json")
if not design.is_file():
    sys.exit(f"design_files: {design} is missing")
files = json.loads(design.read_text()).get("files") or []
if not files:
    sys.exit(f"design_files: {design} lists no files")
missing = [name for name in files if not pathlib.Path(name).is_file()]
if missing:
    sys.exit(f"design_files: missing {' '.join(missing)}")
print(" ".join(files))
