#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines in a GDS (the kit's TM2.bR): lines at least
5 um apart where one is wider than 5 um and they run side by side for over 50 um."""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

TOPMETAL2 = (134, 0)
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0


def topmetal2_region(layout, cell):
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        return kdb.Region()
    region = kdb.Region(cell.begin_shapes_rec(layer))
    region.merge()
    return region


def wide_parts(region, dbu):
    # An opening by half the width keeps exactly the parts wider than 5 um.
    half = int(round(WIDE_UM / 2.0 / dbu))
    return region.sized(-half).sized(half) & region


def close_pairs(region, wide, dbu, space_um=MIN_SPACE_UM):
    space = int(round(space_um / dbu))
    # The run must be strictly over 50 um, so the projection limit is one
    # database unit above it.
    run = int(round(PARALLEL_RUN_UM / dbu)) + 1
    # A two-layer check skips shapes that overlap, so the wide parts are held
    # against each other and against the narrow rest separately.
    narrow = region - wide
    pairs = wide.space_check(space, False, kdb.Region.Projection, None, run, None)
    pairs += wide.separation_check(narrow, space, False, kdb.Region.Projection, None, run, None)
    return pairs


def parallel_run(first, second):
    # Length over which the two edges face each other, along the first
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length
             for point in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def describe(pair, dbu):
    first = pair.first
    second = pair.second
    box = pair.bbox()
    run_um = parallel_run(first, second) * dbu
    return ("TopMetal2 lines %.3f um apart over %.1f um: (%.3f, %.3f)-(%.3f, %.3f) "
            "against (%.3f, %.3f)-(%.3f, %.3f), box (%.3f, %.3f) (%.3f, %.3f)" % (
                pair.distance() * dbu, run_um,
                first.p1.x * dbu, first.p1.y * dbu, first.p2.x * dbu, first.p2.y * dbu,
                second.p1.x * dbu, second.p1.y * dbu, second.p2.x * dbu, second.p2.y * dbu,
                box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top) if args.top else layout.top_cell()
    if cell is None:
        sys.exit("no top cell %s in %s" % (args.top or "", args.gds))
    dbu = layout.dbu

    region = topmetal2_region(layout, cell)
    wide = wide_parts(region, dbu)
    pairs = close_pairs(region, wide, dbu)

    print("%s: %d TopMetal2 polygons, %d with parts wider than %.1f um" % (
        cell.name, region.count(), wide.count(), WIDE_UM))
    for pair in sorted(pairs.each(), key=lambda p: (p.bbox().left, p.bbox().bottom)):
        print("FAIL  " + describe(pair, dbu))
    if pairs.count():
        print("%d TopMetal2 pairs under %.1f um" % (pairs.count(), MIN_SPACE_UM))
        return 1
    nearby = close_pairs(region, wide, dbu, 4 * MIN_SPACE_UM)
    if nearby.count():
        closest = min(nearby.each(), key=lambda p: p.distance())
        print("closest: " + describe(closest, dbu))
    print("PASS  no TopMetal2 pair under %.1f um beside a line wider than %.1f um over %.1f um"
          % (MIN_SPACE_UM, WIDE_UM, PARALLEL_RUN_UM))
    return 0


if __name__ == "__main__":
    sys.exit(main())
