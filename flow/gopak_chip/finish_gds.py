#!/usr/bin/env python3
"""Seal ring and fill into the merged GDS of gopak_chip, both in the top cell."""

import argparse
import time

import klayout.db as kdb

EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NO_METAL_FILL = (160, 0)
SRAM = (25, 0)

# Drawn layer, fill datatype 22, no-fill datatype 23
ACTIV = 1
GATPOLY = 5
METALS = [8, 10, 30, 50, 67]
TOPMETAL1 = 126
TOPMETAL2 = 134

# Fill patterns in um after the kit's own fill scripts. A metal square is
# 3.5 um at a 5 um pitch (49%); 2 um squares at 2.5 um, then 1 um squares at
# 1.5 um, take what is left between them and the wiring. TopMetal tiles are
# 5 x 10 um, 3.05 um apart.
# Activ and GatPoly share one 5 x 7 um tile: a 3.4 um Activ square and a
# 3.4 x 1.4 um GatPoly bar 1.1 um above it.
METAL_SQUARE = 3.5
# Metal2, Metal3 and Metal5 stay near the kit's 25% in some 800 um windows
# over the SRAM columns with the common square, so theirs are larger.
METAL_SQUARE_BY_LAYER = {10: 4.5, 30: 4.0, 67: 4.0}
METAL_PITCH = 5.0
METAL_CLEARANCE = 0.5
MEDIUM_SQUARE = 2.0
MEDIUM_PITCH = 2.5
SMALL_SQUARE = 1.0
SMALL_PITCH = 1.5
TOP_TILE = (5.0, 10.0)
TOP_SPACE = 3.05
TOP_CLEARANCE = 3.0
DEVICE_TILE = (5.0, 7.0)
DEVICE_CLEARANCE = 1.1
TILE_UM = 500.0


def um(value):
    return int(round(value * 1000))


def layer_region(layout, cell, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    region = kdb.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def fill_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(box)
    return cell


def merge_seal_ring(layout, top, seal_file):
    # The seal ring's shapes go flat into the top cell, which stays the only
    # top cell of the file.
    before = set(cell.cell_index() for cell in layout.each_cell())
    layout.read(seal_file)
    for cell in layout.top_cells():
        if cell.cell_index() == top.cell_index() or cell.cell_index() in before:
            continue
        for index in layout.layer_indexes():
            for shape in cell.begin_shapes_rec(index).each():
                top.shapes(index).insert(shape.shape(), shape.trans())
        layout.delete_cell_rec(cell.cell_index())


def tiles(die, pitch_x, pitch_y):
    # Tiles of about 500 um on the fill pattern's own grid, so that no tile
    # edge cuts a pattern and the partition's shapes are read a tile at a time
    step_x = um(max(1, round(TILE_UM / pitch_x)) * pitch_x)
    step_y = um(max(1, round(TILE_UM / pitch_y)) * pitch_y)
    for x in range(0, die.right, step_x):
        for y in range(0, die.top, step_y):
            yield kdb.Box(x, y, x + step_x, y + step_y)


# Fill cells made by this script, left out when existing shapes are read
own_fill_cells = []


def shapes_near(layout, cell, box, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    shapes = cell.begin_shapes_rec_overlapping(index, box)
    if own_fill_cells:
        shapes.unselect_cells(own_fill_cells)
    return kdb.Region(shapes)


def fill_layers(layout, top, name, patterns, keep_out, area, space=0.0):
    """Fills area less keep_out tile by tile; keep_out(box) gives the
    keep-out region near one tile. patterns is a list of (shapes, pitch); each
    one after the first fills what the ones before left, space away from them."""
    cells = []
    for number, (shapes, pitch) in enumerate(patterns):
        cell = fill_cell(layout, "%s_%d" % (name, number), shapes)
        own_fill_cells.append(cell.cell_index())
        cells.append((cell, pitch))
    pitch_x, pitch_y = patterns[0][1]
    margin = kdb.Vector(um(space), um(space))
    for box in tiles(top.bbox(), pitch_x, pitch_y):
        region = (area & kdb.Region(box)) - keep_out(box)
        for number, (cell, (cell_pitch_x, cell_pitch_y)) in enumerate(cells):
            if region.is_empty():
                break
            # fill_region returns the polygons that took no cell at all apart
            # from the leftovers of those that did. Both go on to the next
            # pattern, or every gap between wires too narrow for the first
            # square stays empty.
            last = number + 1 == len(cells)
            remaining = None if last else kdb.Region()
            unfilled = None if last else kdb.Region()
            top.fill_region(region, cell.cell_index(), kdb.Box(0, 0, um(cell_pitch_x), um(cell_pitch_y)),
                            kdb.Point(0, 0), remaining, margin, unfilled, kdb.Box())
            if not last:
                region = remaining + unfilled
    return [cell for cell, pitch in cells]


def square_pattern(layer, square, pitch):
    margin = (pitch - square) / 2.0
    return ([((layer, 22), kdb.Box(um(margin), um(margin), um(margin + square), um(margin + square)))],
            (pitch, pitch))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--seal", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="gopak_chip")
    parser.add_argument("--abstract", action="append", default=[],
                        help="cell that stands for a block by its pins only; no fill below TopMetal2 over it")
    args = parser.parse_args()

    start = time.time()
    layout = kdb.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    merge_seal_ring(layout, top, args.seal)

    # Fill stays inside the seal ring, off every I/O cell and bond pad.
    inside = layer_region(layout, top, *EDGE_SEAL).holes().sized(-um(2.0))
    outlines = kdb.Region()
    io_outlines = kdb.Region()
    abstract_outlines = kdb.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        outlines.insert(instance.bbox())
        if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or \
                name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
            io_outlines.insert(instance.bbox())
        if name in args.abstract:
            abstract_outlines.insert(instance.bbox())
    outlines.merge()
    io_outlines.merge()
    fills = []

    # Activ and GatPoly, off every cell outline
    def device_keep_out(box):
        near = box.enlarged(um(5.0), um(5.0))
        return outlines.sized(um(DEVICE_CLEARANCE)) \
            + shapes_near(layout, top, near, *NWELL).sized(um(DEVICE_CLEARANCE)) \
            + shapes_near(layout, top, near, *TRANS).sized(um(DEVICE_CLEARANCE)) \
            + shapes_near(layout, top, near, ACTIV, 23) + shapes_near(layout, top, near, GATPOLY, 23)

    fills.extend(fill_layers(layout, top, "FILL_ACTIV_GATPOLY", [([
        ((ACTIV, 22), kdb.Box(um(0.8), um(0.55), um(4.2), um(3.95))),
        ((GATPOLY, 22), kdb.Box(um(0.8), um(5.05), um(4.2), um(6.45))),
    ], DEVICE_TILE)], device_keep_out, inside))

    # Metal1 to Metal5
    for layer in METALS:
        square = METAL_SQUARE_BY_LAYER.get(layer, METAL_SQUARE)
        def metal_keep_out(box, layer=layer):
            near = box.enlarged(um(5.0), um(5.0))
            region = shapes_near(layout, top, near, layer).sized(um(METAL_CLEARANCE)) \
                + shapes_near(layout, top, near, layer, 22).sized(um(METAL_CLEARANCE)) \
                + shapes_near(layout, top, near, layer, 23) + io_outlines + abstract_outlines \
                + shapes_near(layout, top, near, *TRANS).sized(um(1.0)) \
                + shapes_near(layout, top, near, *NO_METAL_FILL)
            # The SRAMs' own metal stops at Metal4; no fill goes among it.
            if layer != METALS[-1]:
                region += shapes_near(layout, top, near, *SRAM).sized(um(METAL_CLEARANCE))
            return region

        fills.extend(fill_layers(layout, top, "FILL_METAL_%d" % layer, [
            square_pattern(layer, square, METAL_PITCH),
            square_pattern(layer, MEDIUM_SQUARE, MEDIUM_PITCH),
            square_pattern(layer, SMALL_SQUARE, SMALL_PITCH),
        ], metal_keep_out, inside, METAL_CLEARANCE))

    # TopMetal1 and TopMetal2
    width, height = TOP_TILE
    for layer in (TOPMETAL1, TOPMETAL2):
        def top_keep_out(box, layer=layer):
            near = box.enlarged(um(10.0), um(10.0))
            region = shapes_near(layout, top, near, layer).sized(um(TOP_CLEARANCE)) \
                + shapes_near(layout, top, near, layer, 22).sized(um(TOP_CLEARANCE)) \
                + shapes_near(layout, top, near, layer, 23) + io_outlines \
                + shapes_near(layout, top, near, *TRANS).sized(um(4.9)) \
                + shapes_near(layout, top, near, *NO_METAL_FILL)
            if layer == TOPMETAL1:
                region += abstract_outlines
            return region

        fills.extend(fill_layers(layout, top, "FILL_TOPMETAL_%d" % layer, [([
            ((layer, 22), kdb.Box(um(TOP_SPACE / 2), um(TOP_SPACE / 2),
                                  um(TOP_SPACE / 2 + width), um(TOP_SPACE / 2 + height))),
        ], (width + TOP_SPACE, height + TOP_SPACE))], top_keep_out, inside))

    # Fill area by layer, as a share of the die
    die_area = top.bbox().area()
    for cell in fills:
        count = sum(instance.size() for instance in top.each_inst()
                    if instance.cell_index == cell.cell_index())
        for index in layout.layer_indexes():
            area = sum(shape.bbox().area() for shape in cell.shapes(index).each())
            if area:
                info = layout.get_info(index)
                print("fill %d/%d: %d tiles, %.1f%% of the die" % (
                    info.layer, info.datatype, count, 100.0 * count * area / die_area))

    # Sign-off holds the GDS's cells to the database's, so the fill goes in as
    # plain shapes of the top cell.
    fill_indexes = [cell.cell_index() for cell in fills]
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(fill_indexes)
        top.shapes(index).insert(kdb.Region(shapes))
    for index in fill_indexes:
        layout.delete_cell(index)

    layout.write(args.output)
    print("finished in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
