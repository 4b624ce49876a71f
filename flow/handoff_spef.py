#!/usr/bin/env python3
"""Hand-off SPEF of one corner"""

import re
import sys

NAME = re.compile(r"\*(\d+) (\S+)$")
REFERENCE = re.compile(r"\*(\d+)(?::(\S+))?$")


def units(line, found):
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
        if line.startswith(key + " "):
            found[key] = line.split(None, 1)[1].strip()


def read_port_nets(path, masters):
    """Read the name map, the units and every net with a port from the flow's SPEF"""
    names = {}
    found = {}
    nets = []
    block = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                block = [line.rstrip("\n")]
            elif block is not None:
                block.append(line.rstrip("\n"))
                if line.startswith("*END"):
                    if any(text.startswith("*P ") for text in block):
                        nets.append(block)
                    block = None
            else:
                found_name = NAME.match(line)
                if found_name:
                    names[found_name.group(1)] = found_name.group(2)
                units(line, found)
    instances = set()
    for block in nets:
        for text in block:
            if text.startswith("*I ") and text.split()[-1] in masters:
                instances.add(names[REFERENCE.match(text.split()[1]).group(1)])
    return names, found, nets, instances


def read_signoff_map(path):
    """Read the name map, the units and the names of the extracted nets of the sign-off-like SPEF"""
    indices = {}
    found = {}
    extracted = set()
    highest = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                extracted.add(line.split()[1].lstrip("*"))
                continue
            if extracted:
                continue
            found_name = NAME.match(line)
            if found_name:
                indices[found_name.group(2)] = found_name.group(1)
                highest = max(highest, int(found_name.group(1)))
            units(line, found)
    return indices, found, extracted, highest


def main():
    signoff, flow, target, scale = sys.argv[1:5]
    masters = set(sys.argv[5:])

    # Read both extractions of the same layout
    flow_names, flow_units, port_nets, left_out = read_port_nets(flow, masters)
    indices, signoff_units, extracted, highest = read_signoff_map(signoff)
    if not port_nets:
        sys.exit(f"handoff_spef: no net with a port in {flow}")
    if not left_out:
        sys.exit(f"handoff_spef: no pin of {', '.join(sorted(masters))} on a port net in {flow}")
    if float(signoff_units.get("*C_UNIT", "0 PF").split()[0]) != float(scale):
        sys.exit(f"handoff_spef: {signoff} has the capacitance unit '{signoff_units.get('*C_UNIT')}', not {scale} PF")
    if flow_units.get("*C_UNIT") != "1 PF":
        sys.exit(f"handoff_spef: {flow} has the capacitance unit '{flow_units.get('*C_UNIT')}', not 1 PF")
    for key in ("*R_UNIT", "*T_UNIT"):
        if flow_units.get(key) != signoff_units.get(key):
            sys.exit(f"handoff_spef: {key} differs, '{flow_units.get(key)}' in {flow}, '{signoff_units.get(key)}' in {signoff}")

    # Give every name of the port nets an index of the sign-off-like SPEF
    added = {}

    def index_of(name):
        nonlocal highest
        if name not in indices:
            highest += 1
            indices[name] = str(highest)
            added[name] = indices[name]
        return indices[name]

    # Choose the port nets that the sign-off-like extraction left out
    # These pad nets have no routed wire, only abutting pins, which the flow's extraction reads and the
    # sign-off-like one skips.
    taken = []
    kept = []
    for block in port_nets:
        net = flow_names[block[0].split()[1].lstrip("*")]
        if indices.get(net) in extracted or net in extracted:
            kept.append(net)
        else:
            taken.append((net, block))
    if not taken:
        sys.exit(f"handoff_spef: every port net of {flow} is already in {signoff}")
    taken_nets = {net for net, block in taken}

    # Make each bond pad pin a new inner node of its own net
    # The hand-off netlist has no bond pad, so a reader would drop every node on their pins and, with the
    # nodes, the wire capacitance of the whole pad net. A coupling to another pad's bond pad goes to the
    # new node of that pad's net.
    pad_nodes = {}
    for net, block in taken:
        inner = 0
        for text in block:
            for token in text.split():
                found = REFERENCE.match(token)
                if found and flow_names.get(found.group(1)) == net and (found.group(2) or "").isdigit():
                    inner = max(inner, int(found.group(2)))
        for text in block:
            if text.startswith("*I ") and text.split()[-1] in masters:
                inner += 1
                pad_nodes[text.split()[1]] = f"*{index_of(net)}:{inner}"

    # Name a node of a port net by the sign-off-like SPEF's map, or None for a node outside those nets
    def translate(token):
        found = REFERENCE.match(token)
        if not found or found.group(1) not in flow_names:
            return token
        name = flow_names[found.group(1)]
        if found.group(2) is None:
            return f"*{index_of(name)}"
        if token in pad_nodes:
            return pad_nodes[token]
        if name in left_out:
            return None
        if found.group(2).isdigit() and name not in taken_nets:
            return None
        return f"*{index_of(name)}:{found.group(2)}"

    # Rewrite the chosen nets, grounding each coupling to a node outside them
    # The two extractions number the inner nodes of a net apart, so such a node has no name in the output.
    rewritten = []
    grounded = 0
    for net, block in taken:
        lines = []
        section = None
        for text in block:
            if text.startswith("*"):
                section = text.split()[0]
            if text.startswith("*I ") and text.split()[-1] in masters:
                continue
            tokens = text.split()
            if section == "*CAP" and len(tokens) == 4:
                first, second = translate(tokens[1]), translate(tokens[2])
                if first is None or second is None:
                    lines.append(f"{tokens[0]} {first or second} {tokens[3]}")
                    grounded += 1
                else:
                    lines.append(f"{tokens[0]} {first} {second} {tokens[3]}")
                continue
            translated = [translate(token) for token in tokens]
            if None in translated:
                sys.exit(f"handoff_spef: {net} in {flow} reaches outside the port nets: {text}")
            lines.append(" ".join(translated))
        rewritten.append((net, lines))

    # Copy the sign-off-like SPEF without the left-out instances, then add the port nets
    in_map = False
    with open(signoff) as spef, open(target, "w") as output:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and not NAME.match(line):
                for name, index in added.items():
                    output.write(f"*{index} {name}\n")
                in_map = False
            elif in_map and NAME.match(line).group(2) in left_out:
                continue
            output.write(line)
        for net, lines in rewritten:
            output.write("\n" + "\n".join(lines) + "\n")

    print(f"handoff_spef: {target} from {signoff} at {scale} PF, with {len(rewritten)} port nets of {flow}, "
          f"{len(pad_nodes)} pins of {', '.join(sorted(masters))} made inner nodes, {grounded} couplings grounded, "
          f"{len(kept)} port nets kept from {signoff}")


if __name__ == "__main__":
    main()
