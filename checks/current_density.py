#!/usr/bin/env python3
"""DC current density of the supply grid."""

import csv
import glob
import os
import re
import sys


def lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits = {}
    kinds = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["TYPE"]:
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits, kinds


def column(header, *names):
    for index, title in enumerate(header):
        if title.strip().lower() in names:
            return index
    return None


def check_file(path, limits, kinds):
    """Return (segments checked, list of misses) for one net's current file."""
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows:
        sys.exit(f"current_density: {path} is empty")
    header = rows[0]
    layer_at = column(header, "layer")
    current_at = column(header, "current", "current_a", "i", "current(a)")
    width_at = column(header, "width", "width_um", "w")
    cuts_at = column(header, "cuts", "cut_count", "vias")
    if layer_at is None or current_at is None:
        sys.exit(f"current_density: {path}: no layer or current column in {header}")
    checked = 0
    misses = []
    for row in rows[1:]:
        if not row or row[layer_at] == "":
            continue
        layer = row[layer_at]
        if layer not in limits:
            continue
        current_ma = abs(float(row[current_at])) * 1000.0
        if kinds.get(layer) == "CUT":
            cuts = float(row[cuts_at]) if cuts_at is not None and row[cuts_at] else 1.0
            density = current_ma / cuts
            unit = "mA per cut"
        else:
            if width_at is None or not row[width_at]:
                sys.exit(f"current_density: {path}: a {layer} segment has no width")
            density = current_ma / float(row[width_at])
            unit = "mA/um"
        checked += 1
        if density > limits[layer]:
            misses.append((density / limits[layer], layer, density, unit, row))
    return checked, misses


def main():
    tech_lef, ir_dir = sys.argv[1:3]
    limits, kinds = lef_limits(tech_lef)
    print(f"current density: limits of {len(limits)} layers from {os.path.basename(tech_lef)}")
    files = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv")))
    if not files:
        print(f"  FAIL  no current files in {ir_dir}")
        sys.exit(1)
    failed = 0
    for path in files:
        net = re.sub(r"\.current\.csv$", "", os.path.basename(path))
        checked, misses = check_file(path, limits, kinds)
        if checked == 0:
            print(f"  FAIL  {net}: no segment on a layer with a limit")
            failed += 1
            continue
        if misses:
            failed += 1
            misses.sort(reverse=True)
            print(f"  FAIL  {net}: {len(misses)} of {checked} segments over their limit")
            for share, layer, density, unit, row in misses[:10]:
                print(f"        {layer} {density:.3f} {unit} against {limits[layer]} ({share:.2f}x): {','.join(row)}")
        else:
            print(f"  ok    {net}: {checked} segments within their limits")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
