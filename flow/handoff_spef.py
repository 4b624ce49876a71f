#!/usr/bin/env python3
"""Hand-off SPEF of one corner"""

import re
import sys

NAME = re.compile(r"\*(\d+) (\S+)$")
DIRECTIONS = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}


def units(line, found):
    for key in ("*C_UNIT", "*R_UNIT", "*T_UNIT"):
        if line.startswith(key + " "):
            found[key] = line.split(None, 1)[1].strip()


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


def read_layers(path):
    """Read each routing layer's area and edge capacitance and sheet resistance from the technology LEF"""
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "LAYER" and tokens[-1] != ";":
                name = tokens[1]
                layers[name] = {}
            elif name and tokens[:1] == ["END"] and tokens[1:2] == [name]:
                name = None
            elif name and tokens[:2] == ["CAPACITANCE", "CPERSQDIST"]:
                layers[name]["area"] = float(tokens[2])
            elif name and tokens[:1] == ["EDGECAPACITANCE"]:
                layers[name]["edge"] = float(tokens[1])
            elif name and tokens[:2] == ["RESISTANCE", "RPERSQ"]:
                layers[name]["sheet"] = float(tokens[2])
    return layers


def read_plates(path, master, pin):
    """Read the rectangles of one pin of one macro, by layer, as area and perimeter in um"""
    plates = {}
    inside = None
    layer = None
    with open(path) as lef:
        for line in lef:
            tokens = line.split()
            if tokens[:2] == ["MACRO", master]:
                inside = "macro"
            elif inside == "macro" and tokens[:2] == ["PIN", pin]:
                inside = "pin"
            elif inside == "pin" and tokens[:2] == ["END", pin]:
                break
            elif inside == "pin" and tokens[:1] == ["LAYER"]:
                layer = tokens[1]
            elif inside == "pin" and tokens[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in tokens[1:5])
                area, perimeter = plates.get(layer, (0.0, 0.0))
                plates[layer] = (area + abs(x1 - x0) * abs(y1 - y0), perimeter + 2 * (abs(x1 - x0) + abs(y1 - y0)))
    return plates


def bond_pad_model(layers, plates, master):
    """Capacitance to ground and resistance from centre to edge of a bond pad's stacked plates"""
    missing = [layer for layer in plates if not {"area", "edge", "sheet"} <= set(layers.get(layer, {}))]
    if not plates or missing:
        sys.exit(f"handoff_spef: no plates of {master}, or no capacitance and resistance for {', '.join(missing)}")

    # Count the area of the lowest plate alone and the edges of all of them
    # The plates are one net joined by via arrays, so each plate above the lowest faces only its own net
    # below, while the edges of every plate face the substrate outside the pad.
    order = list(layers)
    lowest = min(plates, key=order.index)
    area = plates[lowest][0] * layers[lowest]["area"]
    edges = sum(perimeter * layers[layer]["edge"] for layer, (_, perimeter) in plates.items())

    # Take half a square of the plates in parallel from the centre to the edge at the pad cell
    resistance = 0.5 / sum(1.0 / layers[layer]["sheet"] for layer in plates)

    print(f"handoff_spef: {master} plates {', '.join(plates)}, {lowest} area {plates[lowest][0]:g} um2 x "
          f"{layers[lowest]['area']:g} = {area:.4f} pF, edges {edges:.4f} pF, total {area + edges:.4f} pF, "
          f"{resistance:.4f} ohm from centre to edge")
    return area + edges, resistance


def read_pads(path):
    """Read the pad nets of the layout: port, direction, pad cell, bond pad, their gap and the net's wires"""
    pads = []
    with open(path) as table:
        for line in table:
            if not line.strip():
                continue
            port, direction, pad, master, pin, pin_direction, bond, bond_master, bond_pin, gap, wires = line.split()
            pads.append({"port": port, "direction": direction, "pad": pad, "master": master, "pin": pin,
                         "pin_direction": pin_direction, "bond": bond, "bond_master": bond_master,
                         "bond_pin": bond_pin, "gap": float(gap), "wires": int(wires)})
    return pads


def main():
    signoff, table, target, scale, technology, bond_lef = sys.argv[1:7]

    # Read the sign-off-like SPEF's map and the layout's pad nets
    indices, signoff_units, extracted, highest = read_signoff_map(signoff)
    pads = read_pads(table)
    if not pads:
        sys.exit(f"handoff_spef: no pad net in {table}")
    if float(signoff_units.get("*C_UNIT", "0 PF").split()[0]) != float(scale):
        sys.exit(f"handoff_spef: {signoff} has the capacitance unit '{signoff_units.get('*C_UNIT')}', not {scale} PF")
    if signoff_units.get("*R_UNIT") != "1 OHM":
        sys.exit(f"handoff_spef: {signoff} has the resistance unit '{signoff_units.get('*R_UNIT')}', not 1 OHM")

    # Refuse a pad net that the sign-off-like extraction has, or that carries metal outside its two cells
    for pad in pads:
        if pad["port"] in extracted or indices.get(pad["port"]) in extracted:
            sys.exit(f"handoff_spef: the pad net {pad['port']} is already in {signoff}")
        if pad["wires"] or pad["gap"] > 0:
            sys.exit(f"handoff_spef: {pad['port']} has {pad['wires']} wires and a gap of {pad['gap']:g} um between "
                     f"{pad['pad']} and {pad['bond']}, which the bond pad model leaves out")
        if pad["direction"] not in DIRECTIONS or pad["pin_direction"] not in DIRECTIONS:
            sys.exit(f"handoff_spef: {pad['port']} has the directions {pad['direction']} and {pad['pin_direction']}")

    # Work out each bond pad master's capacitance and resistance from the kit's layers
    layers = read_layers(technology)
    models = {}
    for pad in pads:
        key = (pad["bond_master"], pad["bond_pin"])
        if key not in models:
            models[key] = bond_pad_model(layers, read_plates(bond_lef, *key), pad["bond_master"])

    # Give every new name an index of the sign-off-like SPEF
    added = {}

    def index_of(name):
        nonlocal highest
        if name not in indices:
            highest += 1
            indices[name] = str(highest)
            added[name] = indices[name]
        return indices[name]

    # Write each pad net as its port, the bond pad's centre and the pad cell's pin
    # The netlist has no bond pad, so its centre is an inner node, which carries the whole capacitance.
    nets = []
    for pad in pads:
        capacitance, resistance = models[(pad["bond_master"], pad["bond_pin"])]
        net = f"*{index_of(pad['port'])}"
        centre = f"{net}:1"
        pin = f"*{index_of(pad['pad'])}:{pad['pin']}"
        nets.append("\n".join([
            f"*D_NET {net} {capacitance:.6g}",
            "*CONN",
            f"*P {pad['port']} {DIRECTIONS[pad['direction']]}",
            f"*I {pin} {DIRECTIONS[pad['pin_direction']]} *D {pad['master']}",
            "*CAP",
            f"1 {centre} {capacitance:.6g}",
            "*RES",
            f"1 {pad['port']} {centre} {resistance:.6g}",
            f"2 {centre} {pin} {resistance:.6g}",
            "*END",
        ]))

    # Copy the sign-off-like SPEF without the bond pads of the pad nets, then add those nets
    left_out = {pad["bond"] for pad in pads}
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
        for text in nets:
            output.write("\n" + text + "\n")

    print(f"handoff_spef: {target} from {signoff} at {scale} PF, with {len(nets)} pad nets from {table}, "
          f"{len(added)} names added to the map, {len(left_out)} bond pads left out of it")


if __name__ == "__main__":
    main()
