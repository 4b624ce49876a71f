#!/usr/bin/env python3
"""RTL sources of the chip in compile order."""

import glob
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = os.path.join(root, "design.json")

# Take the list from design.json, else every file in rtl/ with the package first
if os.path.isfile(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    files = [os.path.relpath(path, root) for path in files]
    files.sort(key=lambda path: (not path.endswith("_pkg.sv"), path))

sys.stdout.write(" ".join(files) + "\n")
