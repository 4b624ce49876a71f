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
# Bars are 2.8 um wide to lift the global GatPoly density, which the drawn gates leave under the 15% of GFil.g.
FEOL_PITCH = (5.1, 6.0)
FEOL_SHAPES = [((1, 22), (0.25, 0.7, 4.85, 5.3)),
               ((5, 22), (1.15, 0.45, 3.95, 5.55))]
FEOL_CUT = 0.6
METAL_PITCH = (5.1, 5.1)
METAL_CUT = 0.5
MIN_WIDTH = 1.0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}  # preferred wire direction

# Dense metal pattern for density windows that fall short
# Pieces reach the 5.0 um limit of MxFil.a2 and keep 0.43 um to metal and to each other (MxFil.b, MxFil.c: 0.42).
DENSE_PITCH = (5.43, 5.43)
DENSE_CUT = 0.43
DENSE_SPACE = 0.43
MAX_SIZE = 5.0

# Density windows of MxFil.h, each to hold this share of metal with fill (rule 25%)
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_AIM = 0.265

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
TILE = 102.0              # holds whole pitch cells of the regular patterns

layout = None
top = None
keepouts = {}
bands = ([], [])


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


def cut_lines(tile, pitch, width, columns=True, rows=True, shift=0.0):
    """Lines of the pattern's grid across the tile, and one on each of its edges."""
    half = micron(width) // 2
    xs = set(range(tile.left + micron(shift), tile.right, micron(pitch[0]))) if columns else set()
    ys = set(range(tile.bottom + micron(shift), tile.top, micron(pitch[1]))) if rows else set()
    lines = kdb.Region()
    for x in sorted(xs | {tile.left, tile.right}):
        lines.insert(kdb.Box(x - half, tile.bottom, x + half, tile.top))
    for y in sorted(ys | {tile.bottom, tile.top}):
        lines.insert(kdb.Box(tile.left, y - half, tile.right, y + half))
    return lines


def opened(region):
    half = micron(MIN_WIDTH) // 2
    return region.sized(-half).sized(half).merged()


def sound(parts, space):
    """Pieces that break neither the width nor the spacing rule, such as two that touch at a corner."""
    bad = parts.width_check(micron(MIN_WIDTH)).polygons(1) + parts.space_check(micron(space)).polygons(1)
    return parts.not_interacting(bad)


def pieces(free, tile, pitch, cut):
    """Free area cut on the grid into pieces of at least the minimum width."""
    parts = opened(opened(free) - cut_lines(tile, pitch, cut))
    return sound(parts, FILL_SPACE)


def dense_pieces(free, tile, horizontal, shift=0.0):
    """Free area cut across the layer's wires, and along them only where a piece is still too long."""
    # A fixed grid splits many gaps between parallel wires into slivers under the minimum width, so gaps are cut
    # across first and only pieces longer than MAX_SIZE are cut again.
    across = cut_lines(tile, DENSE_PITCH, DENSE_CUT, columns=horizontal, rows=not horizontal, shift=shift)
    parts = opened(opened(free) - across)
    long = oversized(parts)
    parts = oversized(parts, inverse=True) + opened(long - cut_lines(tile, DENSE_PITCH, DENSE_CUT, shift=shift))
    return sound(parts, DENSE_SPACE)


def oversized(parts, inverse=False):
    """Pieces whose bounding box is longer than MAX_SIZE in x or y, or with inverse all others."""
    # Name every argument, because with two positional ones the binding takes the second for the inverse flag
    # and returns the whole region.
    return parts.with_bbox_max(min_dim=micron(MAX_SIZE) + 1, max_dim=None, inverse=inverse)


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


def band_boxes(tile):
    """Cells of the window grid that overlap the tile, clipped to it."""
    boxes = {}
    xs, ys = bands
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            box = kdb.Box(xs[i], ys[j], xs[i + 1], ys[j + 1]) & tile
            if not box.empty() and box.area() > 0:
                boxes[(i, j)] = box
    return boxes


def fill_metal(tile, dense=()):
    placed, areas = {}, {}
    halo = tile.enlarged(micron(3), micron(3))
    for name, layer in METALS.items():
        if dense and name not in dense:
            continue
        drawn, metal = kdb.Region(), kdb.Region()
        for datatype in (0, 2, 22):
            index = layout.find_layer(layer, datatype)
            if index is not None:
                shapes = kdb.Region(top.begin_shapes_rec_touching(index, halo))
                metal.insert(shapes)
                if datatype != 2:
                    drawn.insert(shapes)

        # Take each slanted shape, as in the pad ring's corner cells, as its bounding box to keep the fill on the grid
        metal.merged_semantics = False
        slanted = metal.non_rectilinear()
        if not slanted.is_empty():
            metal = metal.rectilinear() + slanted.extents()
        if name in dense:
            free = kdb.Region(tile) - keepouts[name] - metal.sized(micron(DENSE_SPACE))
            shapes = dense_pieces(free, tile, name in HORIZONTAL)

            # Fill what the first grid left on a grid shifted by half its pitch
            rest = free - shapes.sized(micron(DENSE_SPACE))
            shapes += dense_pieces(rest, tile, name in HORIZONTAL, DENSE_PITCH[0] / 2)

            # Drop any piece that merges with another into one longer than MAX_SIZE (MxFil.a2)
            merged = shapes.merged()
            large = oversized(merged)
            if not large.is_empty():
                shapes = merged - large
                print(f"fill: {name} dropped {large.count()} oversized pieces in tile "
                      f"({tile.left * layout.dbu:.0f}, {tile.bottom * layout.dbu:.0f})", flush=True)
        else:
            free = kdb.Region(tile) - keepouts[name] - metal.sized(micron(METAL_SPACE))
            shapes = pieces(free, tile, METAL_PITCH, METAL_CUT)
        placed[(layer, 22)] = list(shapes.each())

        # Measure the metal with fill in each cell of the window grid, as the density rules count it
        slits = layout.find_layer(layer, 24)
        if slits is not None:
            drawn -= kdb.Region(top.begin_shapes_rec_touching(slits, halo))
        covered = (drawn + shapes).merged() & kdb.Region(tile)
        areas[name] = {cell: (covered & kdb.Region(box)).area() for cell, box in band_boxes(tile).items()}
    return placed, areas


def work(task):
    kind, tile, dense = task
    if kind == "FEOL":
        placed, areas = fill_feol(tile), {}
    else:
        placed, areas = fill_metal(tile, dense)

    # Pass each polygon as its hull and holes, since a piece can surround a via's landing
    return {layer: [[[(point.x, point.y) for point in polygon.each_point_hull()]]
                    + [[(point.x, point.y) for point in polygon.each_point_hole(hole)] for hole in range(polygon.holes())]
                    for polygon in polygons]
            for layer, polygons in placed.items()}, areas


def rebuild(contours):
    polygon = kdb.Polygon([kdb.Point(x, y) for x, y in contours[0]])
    for hole in contours[1:]:
        polygon.insert_hole([kdb.Point(x, y) for x, y in hole])
    return polygon


def chip_box():
    """Outline that the density rules measure: the prBoundary, else the seal ring's boundary, else the extent."""
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box = kdb.Region(top.begin_shapes_rec(index)).bbox()
            if not box.empty():
                return box
    return top.bbox()


def window_origins(low, high):
    """Window origins on one axis: a grid from the low edge, and one more window ending on the high edge."""
    size, step = micron(WINDOW), micron(WINDOW_STEP)
    count = max(1, 1 + (high - low - size) // step)
    origins = [low + step * k for k in range(count)]
    if high - low > size + (count - 1) * step:
        origins.append(high - size)
    return origins


def densities(coverage, windows):
    """Share of each window that the metal with fill covers, on each layer."""
    totals = {name: {} for name in METALS}
    for areas in coverage.values():
        for name, cells in areas.items():
            for cell, area in cells.items():
                totals[name][cell] = totals[name].get(cell, 0) + area
    xs, ys = bands
    result = {}
    for name, cells in totals.items():
        for number, window in enumerate(windows):
            covered = sum(area for (i, j), area in cells.items()
                          if window.left <= xs[i] and xs[i + 1] <= window.right
                          and window.bottom <= ys[j] and ys[j + 1] <= window.top)
            result[(name, number)] = covered / window.area()
    return result


def corner(window):
    return f"({window.left * layout.dbu:.0f}, {window.bottom * layout.dbu:.0f})"


def run(tasks, threads, started):
    """Results of the tasks in task order, so that any thread count writes the same GDS."""
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for done, result in enumerate(pool.imap(work, tasks, chunksize=8), 1):
            if done % max(1, len(tasks) // 10) == 0:
                print(f"fill: {done} of {len(tasks)} tiles after {time.time() - started:.0f} s", flush=True)
            yield result


def add_fill(target, lefs, threads=2):
    """Adds the fill to the top cell of target and returns the shape count of each layer."""
    global layout, top, keepouts, bands
    layout, top = target, target.top_cell()
    started = time.time()
    keepouts = build_keepouts(lefs)
    print(f"fill: keep-outs ready after {time.time() - started:.0f} s", flush=True)

    # Lay the windows of the density rules over the chip, and cut the chip into cells at their edges
    chip = chip_box()
    size = micron(WINDOW)
    columns, rows = window_origins(chip.left, chip.right), window_origins(chip.bottom, chip.top)
    windows = [kdb.Box(x, y, x + size, y + size) & chip for x in columns for y in rows]
    bands = tuple(sorted({min(max(edge, low), high) for origin in origins for edge in (origin, origin + size)})
                  for origins, low, high in ((columns, chip.left, chip.right), (rows, chip.bottom, chip.top)))

    # Cut the die into tiles on the patterns' grid
    die = top.bbox()
    step = micron(TILE)
    tiles = [kdb.Box(x, y, x + step, y + step)
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]

    # Fill every tile, the metal into scratch layers, so that a tile can be filled again
    scratch = {layer: layout.insert_layer(kdb.LayerInfo()) for layer in METALS.values()}
    tasks = [("FEOL", tile, ()) for tile in tiles] + [("metal", tile, ()) for tile in tiles]
    coverage, counts = {}, {}
    for number, (result, areas) in enumerate(run(tasks, threads, started)):
        feol = number < len(tiles)
        for (layer, datatype), polygons in result.items():
            if feol:
                shapes = top.shapes(layout.layer(layer, datatype))
                counts[(layer, datatype)] = counts.get((layer, datatype), 0) + len(polygons)
            else:
                shapes = top.shapes(scratch[layer])
            for contours in polygons:
                shapes.insert(rebuild(contours))
        if not feol:
            coverage[number - len(tiles)] = areas

    # Find the windows that fall short of the aim on each metal
    before = densities(coverage, windows)
    short = sorted(key for key, share in before.items() if share < WINDOW_AIM)
    for name in METALS:
        number = min(range(len(windows)), key=lambda n: before[(name, n)])
        print(f"fill: {name} lowest window {corner(windows[number])} at {100 * before[(name, number)]:.2f}%", flush=True)
    print(f"fill: {len(short)} windows under {100 * WINDOW_AIM:.1f}% with the regular pattern", flush=True)

    # Fill the tiles of each short window again with the dense pattern
    dense = {}
    for name, number in short:
        for tile_number, tile in enumerate(tiles):
            if (tile & windows[number]).area() > 0:
                dense.setdefault(tile_number, set()).add(name)
    tasks = [("metal", tiles[number], tuple(sorted(names))) for number, names in sorted(dense.items())]
    for number, (result, areas) in zip(sorted(dense), run(tasks, threads, started)):
        for (layer, _), polygons in result.items():
            shapes = top.shapes(scratch[layer])
            for shape in [shape for shape in shapes.each_overlapping(tiles[number]) if shape.bbox().inside(tiles[number])]:
                shapes.erase(shape)
            for contours in polygons:
                shapes.insert(rebuild(contours))
        coverage[number].update(areas)

    # Report the windows that were short
    after = densities(coverage, windows)
    for key in short:
        name, number = key
        verdict = "" if after[key] >= WINDOW_AIM else f", still under {100 * WINDOW_AIM:.1f}%"
        print(f"fill: {name} window {corner(windows[number])} from {100 * before[key]:.2f}% to {100 * after[key]:.2f}%"
              f" in {sum(name in names for names in dense.values())} dense tiles{verdict}", flush=True)

    # Move the metal fill to the filler datatype
    for layer, index in scratch.items():
        top.shapes(layout.layer(layer, 22)).insert(top.shapes(index))
        counts[(layer, 22)] = top.shapes(index).size()
        layout.delete_layer(index)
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
