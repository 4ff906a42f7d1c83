#!/usr/bin/env python3
# ==============================================================================
# design_files.py    Prints the RTL file list of design.json
# ==============================================================================
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = design.get("files")
if not files:
    sys.exit(f"design_files: {sys.argv[1]} lists no files")
print(" ".join(files))
