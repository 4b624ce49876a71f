#!/usr/bin/env python3
"""Hand-off SPEF of one corner"""

import re
import sys

INNER_NODE = re.compile(r"\*(\d+):(\d+)\b")
NAME = re.compile(r"\*(\d+) (\S+)$")


def main():
    source, target, scale = sys.argv[1:4]
    masters = set(sys.argv[4:])

    # Find the pins of the left-out masters, their nets and each net's highest inner node
    # The hand-off netlist has no instance of these masters, so a reader drops every node on their
    # pins and, with the nodes, the whole wire capacitance of each bond pad's net.
    names = {}
    pins = {}
    highest = {}
    net = None
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                net = line.split()[1].lstrip("*")
            elif line.startswith("*I ") and line.split()[-1] in masters:
                pins[line.split()[1].lstrip("*")] = net
            elif net is None:
                found = NAME.match(line)
                if found:
                    names[found.group(1)] = found.group(2)
            for index, node in INNER_NODE.findall(line):
                highest[index] = max(highest.get(index, 0), int(node))
    if not pins:
        sys.exit(f"handoff_spef: no pin of {', '.join(sorted(masters))} in {source}")

    # Make each such pin a new inner node of its net
    nodes = {}
    for pin, owner in sorted(pins.items()):
        highest[owner] = highest.get(owner, 0) + 1
        nodes[pin] = f"*{owner}:{highest[owner]}"
    instances = {pin.split(":")[0] for pin in pins}
    pattern = re.compile(r"\*(" + "|".join(re.escape(pin) for pin in nodes) + r")(?![\w\[])")

    # Copy with the corner's capacitance unit and without the left-out instances
    scaled = False
    net = None
    with open(source) as spef, open(target, "w") as output:
        for line in spef:
            if line.startswith("*C_UNIT 1 PF"):
                line = f"*C_UNIT {scale} PF\n"
                scaled = True
            elif line.startswith("*D_NET "):
                net = line.split()[1]
            elif net is None:
                found = NAME.match(line)
                if found and found.group(1) in instances:
                    continue
            elif line.startswith("*I ") and line.split()[-1] in masters:
                continue
            if net is not None and ":" in line:
                line = pattern.sub(lambda found: nodes[found.group(1)], line)
            output.write(line)
    if not scaled:
        sys.exit(f"handoff_spef: no capacitance unit of 1 PF in {source}")
    first = sorted(pins)[0]
    print(f"handoff_spef: {target} at {scale} PF, {len(pins)} pins of {', '.join(sorted(masters))} "
          f"made inner nodes of their nets ({names.get(first.split(':')[0])}:{first.split(':')[1]} "
          f"as {nodes[first]} on {names.get(pins[first])})")


if __name__ == "__main__":
    main()
