#!/usr/bin/env python3
"""Floorplan of uhp_chip from the synthesized design's inventory."""

import json
import math
import re
import sys

# Process and pad ring figures (um)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PAD_WIDTH = 80.0
PAD_HEIGHT = 180.0
CORNER = 180.0
BOND_PAD = 70.0
SEAL_MARGIN = 25.0
RING_ZONE = 45.0
UTILIZATION = 0.62

# Macro layout (um)
EDGE_STRIP = 20.0
HALO = 20.0
SHELF = 200.0
EAST_GAP_EXTRA = 40.0
INNER_CHANNEL = 110.0
PAIR_GAP = 5.0
PAIR_SETBACK = 30.0

# Pad order of each side, in the direction of the row
NORTH_WEST = ["test_clk_utmi", "rst_utmi_n", "scan_in_1", "scan_out_1", "vdd_n0", "test_mode", "scan_en",
              "scan_in_0", "scan_out_0", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "mcu_irq_n",
              "test_clk_core", "rst_core_n"]
NORTH_CLOCKS = ["core_clk", "net_ref_clk"]
NORTH_EAST = ["vss_n0", "test_clk_rx", "rst_rx_n", "scan_in_2", "scan_out_2", "test_clk_tx", "rst_tx_n",
              "scan_in_3", "scan_out_3"]
EAST_TX = ["net_tx_er", "net_txd_7", "net_txd_6", "net_txd_5", "net_txd_4", "net_tx_clk",
           "net_txd_3", "net_txd_2", "net_txd_1", "net_txd_0", "net_tx_en"]
EAST_RX = ["net_rx_dv", "net_rxd_0", "net_rxd_1", "net_rxd_2", "net_rxd_3", "net_rx_clk",
           "net_rxd_4", "net_rxd_5", "net_rxd_6", "net_rxd_7", "net_rx_er"]
WEST_ANALOG = ["usb_rref", "usb_xo", "usb_xi", "usb_dm", "usb_dp"]
SOUTH = ["vss_s0", "vdd_s0", "iovss_s0", "iovdd_s0", "vss_s1", "vdd_s1", "iovss_s1", "iovdd_s1"]

# Placement of each memory: (instance, row, column, outer or inner)
MACROS = [
    ("u_utmi_rx_buf", "north", "west", "outer"),
    ("u_bulk_ring", "north", "middle", "outer"),
    ("u_desc_mirror", "north", "middle", "inner"),
    ("u_frame_rx0", "north", "east", "outer"),
    ("u_frame_rx1", "north", "east", "inner"),
    ("u_utmi_tx_buf", "south", "west", "outer"),
    ("u_slot_table", "south", "west", "inner"),
    ("u_intr_ring", "south", "middle", "outer"),
    ("u_completion_rec", "south", "middle", "inner"),
    ("u_replay_rec", "south", "middle", "inner"),
    ("u_frame_tx0", "south", "east", "outer"),
    ("u_frame_tx1", "south", "east", "inner"),
]


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def find_macro(macros, name):
    found = [inst for inst in macros if name in re.split(r"[./]", inst)]
    if len(found) != 1:
        sys.exit(f"floorplan.py: {len(found)} instances match {name}")
    return found[0]


def spread(names, widths, start, length, weights=None):
    """Place pads along a row with equal gaps; return offsets of their lower ends."""
    used = sum(widths)
    gap = (length - used) / (len(names) + 1)
    if gap < 0:
        sys.exit(f"floorplan.py: {len(names)} pads need {used:.0f} um, row has {length:.0f}")
    offsets = []
    position = start + gap
    for width in widths:
        offsets.append(position)
        position += width + gap
    return offsets, gap


def main():
    inventory_path, plan_tcl, plan_json = sys.argv[1:4]
    with open(inventory_path) as handle:
        inventory = json.load(handle)

    macros = inventory["macros"]
    phy = [inst for inst in macros if inst.endswith("u_phy")]
    if len(phy) != 1:
        sys.exit("floorplan.py: no single u_phy instance")
    phy = phy[0]
    memories = {name: find_macro(macros, name) for name, _, _, _ in MACROS}
    macro_area = sum(m["width"] * m["height"] for m in macros.values())
    cell_area = inventory["cell_area"]

    # Size the core from the starting utilization
    core_from_area = math.sqrt((cell_area + macro_area) / UTILIZATION)

    # Size the die from the north pad row, whose supply pads need fillers beside them
    pads = inventory["pads"]
    north = NORTH_WEST + NORTH_CLOCKS + NORTH_EAST
    north_row = len(north) * PAD_WIDTH + 2 * 4 * 5.0
    ring_offset = BOND_PAD + SEAL_MARGIN
    die_from_row = north_row + 2 * (ring_offset + CORNER)
    die_from_core = core_from_area + 2 * (ring_offset + PAD_HEIGHT + RING_ZONE)
    die = snap(max(die_from_row, die_from_core), 10.0)

    # Put the core on the site grid
    margin = ring_offset + PAD_HEIGHT + RING_ZONE
    core_x0 = snap(margin, SITE_WIDTH)
    core_y0 = snap(margin, ROW_HEIGHT)
    core_x1 = math.floor((die - margin) / SITE_WIDTH) * SITE_WIDTH
    core_y1 = core_y0 + math.floor((die - margin - core_y0) / ROW_HEIGHT) * ROW_HEIGHT
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # Place the memory columns: west and east at the edges, the middle column between them
    # The gap east of the middle column carries the frame buffers' core traffic, so it is made the wider.
    def size(name):
        macro = macros[memories[name]]
        return macro["width"], macro["height"]

    placements = {}
    column_width = {"west": size("u_utmi_rx_buf")[0], "east": size("u_frame_rx0")[0]}
    west_x = core_x0 + EDGE_STRIP
    east_x = core_x1 - EDGE_STRIP - column_width["east"]
    middle_left = west_x + column_width["west"]
    middle_right = east_x
    middle_width = size("u_bulk_ring")[0]
    middle_x = (middle_left + middle_right - EAST_GAP_EXTRA - middle_width) / 2

    for row in ("north", "south"):
        outer = [m for m in MACROS if m[1] == row and m[3] == "outer"]
        outer_height = max(size(m[0])[1] for m in outer)
        for name, _, column, layer in (m for m in MACROS if m[1] == row):
            width, height = size(name)
            if layer == "outer":
                top = core_y1 - EDGE_STRIP if row == "north" else core_y0 + EDGE_STRIP + height
            else:
                if row == "north":
                    top = core_y1 - EDGE_STRIP - outer_height - SHELF
                else:
                    top = core_y0 + EDGE_STRIP + outer_height + SHELF + height
            y = top - height

            # Outer pins face the centre, inner pins face the edge
            pins_down = (row == "north") == (layer == "outer")
            orient = "R0" if pins_down else "MX"

            if column == "west":
                x = west_x
                if layer == "inner":
                    x = west_x + column_width["west"] - width
            elif column == "east":
                x = east_x
            else:
                # Set a pair 5 um apart, since abutted memories break the NWell and Metal1 spacing rules at their
                # shared edge, and 30 um back from the column's east edge. The channel to the east inner memory then
                # carries the shelf's vertical nets, which overflowed it at the width of the column gap.
                group = [m[0] for m in MACROS if m[1] == row and m[2] == "middle" and m[3] == layer]
                setback = PAIR_SETBACK if len(group) > 1 else 0.0
                x = middle_x + middle_width - setback - sum(size(g)[0] for g in group) - PAIR_GAP * (len(group) - 1)
                for other in group[:group.index(name)]:
                    x += size(other)[0] + PAIR_GAP
            placements[name] = (snap(x, SITE_WIDTH), round(y, 3), orient)

    # Keep a routing channel between the south-west inner memory and a wider middle pair
    slot_x, slot_y, slot_orient = placements["u_slot_table"]
    pair_x = min(placements[name][0] for name in ("u_completion_rec", "u_replay_rec"))
    if slot_x + size("u_slot_table")[0] > pair_x - INNER_CHANNEL:
        slot_x = math.floor((pair_x - INNER_CHANNEL - size("u_slot_table")[0]) / SITE_WIDTH) * SITE_WIDTH
        placements["u_slot_table"] = (slot_x, slot_y, slot_orient)

    # Put the PHY at the middle of the west edge, analog pins west
    phy_width, phy_height = macros[phy]["width"], macros[phy]["height"]
    phy_y = core_y0 + (core_height - phy_height) / 2
    phy_place = (snap(core_x0 + EDGE_STRIP, SITE_WIDTH), round(snap(phy_y, ROW_HEIGHT), 3), "R0")

    # Place the north pads, with the clock pads over the gap east of the middle pair
    row_start = ring_offset + CORNER
    row_length = die - 2 * row_start
    north_widths = [PAD_WIDTH] * len(north)
    offsets, north_gap = spread(north, north_widths, row_start, row_length)
    gap_centre = (placements["u_bulk_ring"][0] + size("u_bulk_ring")[0] + east_x) / 2
    clock_slot = min(range(len(NORTH_WEST) + len(NORTH_EAST) + 1),
                     key=lambda k: abs(offsets[k] + PAD_WIDTH - gap_centre))
    order = NORTH_WEST + NORTH_EAST
    north = order[:clock_slot] + NORTH_CLOCKS + order[clock_slot:]

    # Group the east pads around the middle, transmit to the south, receive to the north
    east = ["iovdd_e0", "vdd_e0"] + EAST_TX + EAST_RX + ["vss_e0", "iovss_e0"]
    west = ["vdd_w0", "vss_w0"] + WEST_ANALOG + ["iovss_w0", "iovdd_w0"]

    sides = {}
    sides["IO_NORTH"] = dict(zip(north, spread(north, north_widths, row_start, row_length)[0]))
    sides["IO_SOUTH"] = dict(zip(SOUTH, spread(SOUTH, [PAD_WIDTH] * len(SOUTH), row_start, row_length)[0]))

    # Pack the east and west signal pads around the centre, supplies beside them
    centre = die / 2
    for row_name, names, supply_low, supply_high in (
            ("IO_EAST", EAST_TX + EAST_RX, ["iovdd_e0", "vdd_e0"], ["vss_e0", "iovss_e0"]),
            ("IO_WEST", WEST_ANALOG, ["vdd_w0", "vss_w0"], ["iovss_w0", "iovdd_w0"])):
        placed = {}
        start = centre - len(names) * PAD_WIDTH / 2
        for index, name in enumerate(names):
            placed[name] = start + index * PAD_WIDTH
        low = start
        for name in reversed(supply_low):
            low -= PAD_WIDTH + 10.0
            placed[name] = low
        high = start + len(names) * PAD_WIDTH
        for name in supply_high:
            placed[name] = high + 10.0
            high += PAD_WIDTH + 10.0
        sides[row_name] = placed

    # Check every pad instance has one place
    wanted = {f"u_pad_{name}" for side in sides.values() for name in side}
    missing = sorted(set(pads) - wanted)
    extra = sorted(wanted - set(pads))
    if missing or extra:
        sys.exit(f"floorplan.py: pads without a place {missing}, places without a pad {extra}")

    utilization = (cell_area + macro_area) / (core_width * core_height)
    plan = {
        "die": [0.0, 0.0, die, die],
        "core": [core_x0, core_y0, core_x1, core_y1],
        "io_offset": ring_offset,
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_from_area_um": round(core_from_area, 1),
        "die_from_north_row_um": round(die_from_row, 1),
        "utilization": round(utilization, 4),
        "halo": HALO,
        "north_pad_gap_um": round(north_gap, 2),
        "pads": {row: {f"u_pad_{n}": round(o, 3) for n, o in places.items()}
                 for row, places in sides.items()},
        "macros": {memories[name]: list(place) for name, place in placements.items()},
        "phy": {phy: list(phy_place)},
    }
    with open(plan_json, "w") as handle:
        json.dump(plan, handle, indent=1)

    # Write the plan for the placing script
    with open(plan_tcl, "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the design inventory\n")
        handle.write(f"set plan_die {{{' '.join(f'{v:.3f}' for v in plan['die'])}}}\n")
        handle.write(f"set plan_core {{{' '.join(f'{v:.3f}' for v in plan['core'])}}}\n")
        handle.write(f"set plan_io_offset {ring_offset}\n")
        handle.write(f"set plan_halo {HALO}\n")
        handle.write("set plan_pads {\n")
        for row, places in plan["pads"].items():
            for inst, offset in sorted(places.items(), key=lambda item: item[1]):
                handle.write(f"  {{{row} {inst} {offset:.3f}}}\n")
        handle.write("}\n")
        handle.write("set plan_macros {\n")
        for inst, (x, y, orient) in list(plan["macros"].items()) + list(plan["phy"].items()):
            handle.write(f"  {{{inst} {x:.3f} {y:.3f} {orient}}}\n")
        handle.write("}\n")

    print(f"floorplan: cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2")
    print(f"floorplan: core {core_width:.1f} x {core_height:.1f} um from area {core_from_area:.1f}, "
          f"die {die:.0f} um (north row needs {die_from_row:.0f})")
    print(f"floorplan: utilization {100 * utilization:.1f}%, north pad gap {north_gap:.2f} um")


if __name__ == "__main__":
    main()
