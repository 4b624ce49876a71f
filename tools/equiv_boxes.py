#!/usr/bin/env python3
"""Black boxes for the equivalence job, with the analog pins taken as inputs."""

import re
import sys

phy_source, target = sys.argv[1:3]
with open(phy_source) as handle:
    phy = handle.read()

# An analog net joins two boxes, which the reference refuses as several drivers, so the pad drives the PHY here
phy = re.sub(r"\binout\s+(wire|logic)?", "input  ", phy)
pad = "module sg13g2_IOPadAnalog (\n  input pad,\n  output padres\n);\nendmodule\n"
with open(target, "w") as handle:
    handle.write(phy + "\n" + pad)
print(f"equiv_boxes: {target}")
