#!/usr/bin/env python3
"""Density fill of the chip's GDS"""

import multiprocessing
import os
import re
import sys
import time

import klayout.db as kdb

# Fill shapes, in um from the lower left corner of their pitch cell
# Each GatPoly bar crosses its Activ square and ends 0.25 beyond it (GFil.j asks 0.18), as in the kit's own fill.
FEOL_PITCH = (5.1, 6.0)
FEOL_SHAPES = [((1, 22), (0.25, 0.7, 4.85, 5.3)),
               ((5, 22), (1.85, 0.45, 3.25, 5.55))]
FEOL_CUT = 0.6
METAL_PITCH = (5.1, 5.1)
METAL_CUT = 0.5
MIN_WIDTH = 1.0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

# Distances to what the fill keeps away from, in um
SEAL_MARGIN = 25.0        # die edge to the bond pads, left free for the seal ring
CELL_MARGIN = 1.2         # FEOL fill to any cell's extent (AFil.c, AFil.d, GFil.d, GFil.e)
MACRO_MARGIN = 2.0        # metal fill to an SRAM or PHY outline
PAD_MARGIN = 3.0          # any fill to a bond pad
METAL_SPACE = 0.45        # metal fill to metal and to other fill (MxFil.b, MxFil.c: 0.42)
FEOL_SPACE = 0.5          # Activ fill to the pairs (AFil.b: 0.42)
FILL_SPACE = 0.45         # between fill pieces (AFil.b, MxFil.b: 0.42)
TRANS_SPACE = 1.1         # any fill to TRANS (AFil.e, GFil.f, MxFil.d)
PWELL_BLOCK_SPACE = 1.5   # Activ fill to PWell:block (AFil.i)
TILE = 102.0              # holds whole pitch cells of every pattern

layout = None
top = None
keepouts = {}


def micron(value):
    return int(round(value / layout.dbu))


def flat(layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    return region


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def outlines(lefs):
    """Boxes of every placed cell, with the macros and bond pads apart."""
    sizes = lef_sizes(lefs)
    boundary = layout.find_layer(189, 4)
    cells, macros, pads = kdb.Region(), kdb.Region(), kdb.Region()
    extents = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        name = cell.name
        if name.startswith(("VIA_", "via")) or name.endswith("_DEF_FILL"):
            continue
        if name not in extents:
            box = cell.bbox()
            if boundary is not None:
                box += cell.bbox_per_layer(boundary)
            if name in sizes:
                width, height = sizes[name]
                box += kdb.Box(0, 0, micron(width), micron(height))
            extents[name] = box
        box = extents[name].transformed(instance.trans)
        cells.insert(box)
        if name.startswith("bondpad"):
            pads.insert(box)
        elif not name.startswith("sg13g2_"):
            macros.insert(box)
    cells.merge()
    return cells, macros, pads


def build_keepouts(lefs):
    """Regions that no fill of a group may touch, widened by their distance."""
    die = top.bbox()
    cells, macros, pads = outlines(lefs)
    # Make the frame a tile wide, since the last row and column of tiles reach past the die
    frame = kdb.Region(die.enlarged(micron(TILE), micron(TILE))) - kdb.Region(die.enlarged(-micron(SEAL_MARGIN), -micron(SEAL_MARGIN)))
    trans = flat(26, 0).sized(micron(TRANS_SPACE))
    no_metal = flat(160, 0)
    feol = frame + cells.sized(micron(CELL_MARGIN)) + pads.sized(micron(PAD_MARGIN)) + trans
    feol += flat(46, 21).sized(micron(PWELL_BLOCK_SPACE)) + flat(1, 23) + flat(5, 23)
    feol.merge()
    result = {"FEOL": feol}
    for name, layer in METALS.items():
        metal = frame + trans + no_metal + flat(layer, 23)
        metal += macros.sized(micron(MACRO_MARGIN)) + pads.sized(micron(PAD_MARGIN))
        metal.merge()
        result[name] = metal
    return result


def grid(tile, pitch, shape):
    """Shapes of one pattern in one tile."""
    px, py = micron(pitch[0]), micron(pitch[1])
    left, bottom, right, top_edge = (micron(v) for v in shape)
    boxes = []
    x = tile.left
    while x + px <= tile.right:
        y = tile.bottom
        while y + py <= tile.top:
            boxes.append(kdb.Box(x + left, y + bottom, x + right, y + top_edge))
            y += py
        x += px
    return boxes


def select(candidates, blocking):
    """Candidates that touch nothing blocking."""
    region = kdb.Region(candidates)
    region.merged_semantics = False
    blocking.merged_semantics = False
    return region.not_interacting(blocking)


def cut_lines(tile, pitch, width):
    """Lines of the pattern's grid across the tile, one on each of its edges."""
    half = micron(width) // 2
    lines = kdb.Region()
    for x in range(tile.left, tile.right + 1, micron(pitch[0])):
        lines.insert(kdb.Box(x - half, tile.bottom, x + half, tile.top))
    for y in range(tile.bottom, tile.top + 1, micron(pitch[1])):
        lines.insert(kdb.Box(tile.left, y - half, tile.right, y + half))
    return lines


def pieces(free, tile, pitch, cut):
    """Free area cut on the grid into pieces of at least the minimum width."""
    half = micron(MIN_WIDTH) // 2
    wide = free.sized(-half).sized(half).merged()
    parts = (wide - cut_lines(tile, pitch, cut)).sized(-half).sized(half).merged()

    # Drop pieces that would still break the width or spacing rules, such as two that touch at a corner
    bad = parts.width_check(micron(MIN_WIDTH)).polygons(1) + parts.space_check(micron(FILL_SPACE)).polygons(1)
    return parts.not_interacting(bad)


def fill_feol(tile):
    keep = keepouts["FEOL"] & kdb.Region(tile.enlarged(micron(2), micron(2)))
    keep.merged_semantics = False
    placed = {layer: [] for layer, _ in FEOL_SHAPES}

    # Place whole Activ and GatPoly pairs, each pair kept or dropped together
    span = kdb.Box()
    for _, shape in FEOL_SHAPES:
        span += kdb.Box(*(micron(v) for v in shape))
    pair_shape = tuple(v * layout.dbu for v in (span.left, span.bottom, span.right, span.top))
    kept = select(grid(tile, FEOL_PITCH, pair_shape), keep)
    corners = [(shape.bbox().left - span.left, shape.bbox().bottom - span.bottom) for shape in kept.each()]
    for layer, shape in FEOL_SHAPES:
        offset = kdb.Box(*(micron(v) for v in shape))
        placed[layer] += [kdb.Polygon(offset.moved(x, y)) for x, y in corners]

    # Fill what is left with Activ alone, clear of the pairs
    busy = kdb.Region([polygon for polygons in placed.values() for polygon in polygons])
    free = kdb.Region(tile) - keep - busy.sized(micron(FEOL_SPACE))
    placed[(1, 22)] += list(pieces(free, tile, FEOL_PITCH, FEOL_CUT).each())
    return placed


def fill_metal(tile):
    placed = {}
    halo = tile.enlarged(micron(3), micron(3))
    for name, layer in METALS.items():
        metal = kdb.Region()
        for datatype in (0, 2, 22):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal.insert(kdb.Region(top.begin_shapes_rec_touching(index, halo)))

        # Take each slanted shape, as in the pad ring's corner cells, as its bounding box to keep the fill on the grid
        metal.merged_semantics = False
        slanted = metal.non_rectilinear()
        if not slanted.is_empty():
            metal = metal.rectilinear() + slanted.extents()
        free = kdb.Region(tile) - keepouts[name] - metal.sized(micron(METAL_SPACE))
        placed[(layer, 22)] = list(pieces(free, tile, METAL_PITCH, METAL_CUT).each())
    return placed


def work(task):
    kind, tile = task
    result = fill_feol(tile) if kind == "FEOL" else fill_metal(tile)
    # Pass each polygon as its hull and holes, since a piece can surround a via's landing
    return {layer: [[[(point.x, point.y) for point in polygon.each_point_hull()]]
                    + [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())]
                    for polygon in polygons]
            for layer, polygons in result.items()}


def rebuild(contours):
    polygon = kdb.Polygon([kdb.Point(x, y) for x, y in contours[0]])
    for hole in contours[1:]:
        polygon.insert_hole([kdb.Point(x, y) for x, y in hole])
    return polygon


def add_fill(target, lefs, threads=2):
    """Adds the fill to the top cell of target and returns the shape count of each layer."""
    global layout, top, keepouts
    layout, top = target, target.top_cell()
    started = time.time()
    keepouts = build_keepouts(lefs)
    print(f"fill: keep-outs ready after {time.time() - started:.0f} s", flush=True)

    # Cut the die into tiles on the patterns' grid
    die = top.bbox()
    step = micron(TILE)
    tasks = []
    for kind in ("FEOL", "metal"):
        for x in range(die.left, die.right, step):
            for y in range(die.bottom, die.top, step):
                tasks.append((kind, kdb.Box(x, y, x + step, y + step)))

    # Fill the tiles in parallel and take their results in task order, so that any thread count writes the same GDS
    counts = {}
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for done, result in enumerate(pool.imap(work, tasks, chunksize=8), 1):
            for (layer, datatype), polygons in result.items():
                shapes = top.shapes(layout.layer(layer, datatype))
                for contours in polygons:
                    shapes.insert(rebuild(contours))
                counts[(layer, datatype)] = counts.get((layer, datatype), 0) + len(polygons)
            if done % (len(tasks) // 10) == 0:
                print(f"fill: {done} of {len(tasks)} tiles after {time.time() - started:.0f} s", flush=True)
    for (layer, datatype), count in sorted(counts.items()):
        print(f"fill: {layer}/{datatype}: {count} shapes", flush=True)
    print(f"fill: done after {time.time() - started:.0f} s", flush=True)
    return counts


if __name__ == "__main__":
    source, destination = sys.argv[1:3]
    chip = kdb.Layout()
    chip.read(source)
    add_fill(chip, os.environ.get("FLOW_MACRO_LEFS", "").split(), int(os.environ.get("FLOW_THREADS") or 2))
    chip.write(destination)
    print(f"fill: wrote {destination}")
