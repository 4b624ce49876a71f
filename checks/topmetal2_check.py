#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines in the chip's GDS."""

import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    gds_path = sys.argv[1]
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    print(f"topmetal2 check: {gds_path}, top cell {top.name}")

    # Merge every TopMetal2 shape of the chip, cells and pads included
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*TOPMETAL2)))
    metal.merge()
    print(f"  {metal.count()} merged TopMetal2 shapes")

    # Keep the parts wider than the rule's width
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    print(f"  {wide.count()} parts wider than {WIDE_UM} um")

    # Find gaps under the spacing that run side by side for more than the run length
    gaps = metal.space_check(int(round(SPACE_UM / dbu)), False, kdb.Region.Projection, None,
                             int(round(RUN_UM / dbu)) + 1, None)
    misses = []
    for pair in gaps.each():
        probe = kdb.Region(pair.bbox().enlarged(1, 1))
        if not probe.interacting(wide).is_empty():
            misses.append(pair)
    for pair in misses[:10]:
        box = pair.bbox()
        print(f"  FAIL  gap {pair.distance() * dbu:.2f} um at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) "
              f"- ({box.right * dbu:.1f}, {box.top * dbu:.1f})")
    print(f"topmetal2 check: {len(misses)} gaps under {SPACE_UM} um beside lines wider than {WIDE_UM} um "
          f"over {RUN_UM} um")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
