#!/usr/bin/env python3
"""Bad input for the strict antenna check."""

import os
import sys

import klayout.db as kdb

METAL1 = (8, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_bad.py OUT_GDS")
    layout = kdb.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    top = layout.create_cell("antenna_bad")
    top.insert(kdb.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), kdb.Trans()))

    # Hang a floating Metal1 plate of about 1,500 um2 on the inverter's input, with no driver on the net
    metal1 = layout.layer(*METAL1)
    top.shapes(metal1).insert(kdb.Box(-2000, 1550, 500, 1820))
    top.shapes(metal1).insert(kdb.Box(-150000, -5000, -1000, 5000))
    top.shapes(metal1).insert(kdb.Box(-2000, 1550, -1000, 5000))

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.name != "sg13g2_inv_1" and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(sys.argv[1])
    print(f"antenna_bad: {sys.argv[1]}, sg13g2_inv_1 with 1,490 um2 of Metal1 on its input")


main()
