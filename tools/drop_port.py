#!/usr/bin/env python3
"""Copy of a netlist without one output port of its top and its pads' data."""

import re
import sys

port, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# Turn the port into a plain wire and take it out of the port list
text, declared = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
text, listed = re.subn(rf"(module\s+\w+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
text = re.sub(r",(\s*)\)\s*;", r"\1);", text, count=1)
# Tie the pads of that port low, as the RTL does before the chains are stitched
text, tied = re.subn(rf"(u_pad_{port}_\d+\s*\([^;]*?\.c2p\s*\()[^)]*\)", r"\g<1>1'b0)", text, flags=re.S)
# Take the supply pins off the analog pads, which the checker's black box declares without them
text = re.sub(r"(sg13g2_IOPadAnalog\s+\w+\s*\()\s*(\.(iovdd|iovss|vdd|vss)\s*\([^)]*\)\s*,\s*)+", r"\1\n    ", text)
if not (declared and listed and tied):
    sys.exit(f"drop_port.py: no output port {port} in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"drop_port: {port} taken off {target}")
