#!/usr/bin/env python3
"""Refresh the RTL file list of design.json."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def tracked_sources():
    """RTL files that git tracks, so a clean checkout has every file that the list names."""
    result = subprocess.run(["git", "ls-files", "rtl/*.sv"], cwd=ROOT, capture_output=True, text=True, check=True)
    return sorted(line for line in result.stdout.splitlines() if line)


def compile_order(files):
    """Packages first, each after the packages it imports, then the modules by name."""
    packages = {}
    for path in files:
        text = (ROOT / path).read_text()
        match = re.search(r"^\s*package\s+(\w+)\s*;", text, re.M)
        if match:
            packages[match.group(1)] = (path, set(re.findall(r"\bimport\s+(\w+)::", text)))

    ordered = []
    placed = set()
    while len(placed) < len(packages):
        ready = sorted(name for name, (_, imports) in packages.items()
                       if name not in placed and imports & packages.keys() <= placed)
        if not ready:
            sys.exit("packages import each other in a loop: %s" % sorted(set(packages) - placed))
        for name in ready:
            ordered.append(packages[name][0])
            placed.add(name)

    return ordered + [path for path in files if path not in ordered]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="only report whether the list is current")
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "design.json")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    files = compile_order(tracked_sources())
    added = [path for path in files if path not in design["files"]]
    removed = [path for path in design["files"] if path not in files]
    print("rtl files: %d tracked, %d to add, %d to remove" % (len(files), len(added), len(removed)))
    for path in added:
        print("  add %s" % path)
    for path in removed:
        print("  remove %s" % path)

    if args.check:
        if files != design["files"]:
            print("design.json files are out of date")
            sys.exit(1)
        print("design.json files are current")
        return

    design["files"] = files
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print("wrote %s" % args.design)


if __name__ == "__main__":
    main()
