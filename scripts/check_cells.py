#!/usr/bin/env python3
"""Spare-cell share and reach, and decap share of the filler area, in a gopak_core database."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

DUMP_TCL = """
read_db {odb}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {{
  set box [$row getBBox]
  puts "ROW [expr {{ [$box xMin] / double($dbu) }}] [expr {{ [$box yMin] / double($dbu) }}] \\
    [expr {{ [$box xMax] / double($dbu) }}] [expr {{ [$box yMax] / double($dbu) }}]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts "INST [$inst getName] [$master getName] [$master getType] [$inst isDoNotTouch] \\
    [expr {{ [$box xMin] / double($dbu) }}] [expr {{ [$box yMin] / double($dbu) }}] \\
    [expr {{ [$box xMax] / double($dbu) }}] [expr {{ [$box yMax] / double($dbu) }}]"
}}
"""

# Instances that only fill rows or protect gates count for neither share.
PHYSICAL = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def read_database(odb):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(DUMP_TCL.format(odb=odb))
        script = handle.name
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    os.unlink(script)
    if result.returncode != 0:
        sys.exit(f"openroad failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    rows, insts = [], []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "ROW":
            rows.append(tuple(float(value) for value in fields[1:5]))
        elif fields and fields[0] == "INST":
            name, master, kind, untouched = fields[1:5]
            insts.append((name, master, kind, untouched == "1", tuple(float(value) for value in fields[5:9])))
    return rows, insts


def row_points(rows, step):
    for x0, y0, x1, y1 in rows:
        y = (y0 + y1) / 2.0
        count = max(1, math.ceil((x1 - x0) / step))
        for index in range(count + 1):
            yield (x0 + (x1 - x0) * index / count, y)


def farthest_point(rows, spares, step, tile):
    buckets = {}
    for x, y in spares:
        buckets.setdefault((int(x // tile), int(y // tile)), []).append((x, y))
    worst, where = 0.0, None
    for px, py in row_points(rows, step):
        tx, ty = int(px // tile), int(py // tile)
        near = [cell for i in (-1, 0, 1) for j in (-1, 0, 1) for cell in buckets.get((tx + i, ty + j), [])]
        distance = min((math.hypot(px - x, py - y) for x, y in near), default=math.inf)
        if distance > tile:
            distance = min(math.hypot(px - x, py - y) for x, y in spares)
        if distance > worst:
            worst, where = distance, (px, py)
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=str(PROJECT / "build/gopak_core/final.odb"))
    parser.add_argument("--spare-share-min-pct", type=float, default=1.0)
    parser.add_argument("--spare-distance-max-um", type=float, default=250.0)
    parser.add_argument("--decap-share-min-pct", type=float, default=50.0)
    parser.add_argument("--step-um", type=float, default=5.0, help="spacing of the sampled row points")
    args = parser.parse_args()

    rows, insts = read_database(args.odb)
    if not rows:
        sys.exit("no rows in the database")
    misses = []

    # Spare cells
    # A spare is a gate or flop of a cluster (spare_CLUSTER_INDEX), its tie
    # cells aside. Every instance that is not fill, decap or a diode counts.
    logic = [inst for inst in insts if inst[2] not in PHYSICAL]
    spares = [inst for inst in logic if SPARE.match(inst[0])]
    clusters = {SPARE.match(inst[0]).group(1) for inst in spares}
    share = 100.0 * len(spares) / len(logic)
    loose = [inst[0] for inst in spares if not inst[3] and not re.search(r"_s?df", inst[1])]
    print(f"spare cells: {len(spares)} in {len(clusters)} clusters, {share:.2f}% of {len(logic)} instances "
          f"(at least {args.spare_share_min_pct:.2f}%)")
    if share < args.spare_share_min_pct:
        misses.append(f"spare share {share:.2f}% under {args.spare_share_min_pct:.2f}%")
    if loose:
        misses.append(f"{len(loose)} spare gates without dont_touch, first {loose[0]}")

    centres = [((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0) for *_, box in spares]
    if centres:
        distance, where = farthest_point(rows, centres, args.step_um, args.spare_distance_max_um)
        print(f"farthest row point from a spare cell: {distance:.1f} um at ({where[0]:.1f}, {where[1]:.1f}) "
              f"(at most {args.spare_distance_max_um:.1f} um)")
        if distance > args.spare_distance_max_um:
            misses.append(f"row point {distance:.1f} um from the nearest spare cell")
    else:
        misses.append("no spare cells")

    # Decap
    # The filler area is what the rows leave once the logic cells are placed:
    # decap, fill cells and any empty site.
    row_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rows)
    logic_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, kind, _, box in logic if kind != "BLOCK")
    decap_area = sum((box[2] - box[0]) * (box[3] - box[1])
                     for _, master, kind, _, box in insts if kind == "CORE_SPACER" and "decap" in master)
    fill_area = sum((box[2] - box[0]) * (box[3] - box[1])
                    for _, master, kind, _, box in insts if kind == "CORE_SPACER" and "decap" not in master)
    diode_area = sum((box[2] - box[0]) * (box[3] - box[1])
                     for _, _, kind, _, box in insts if kind == "CORE_ANTENNACELL")
    filler_area = row_area - logic_area - diode_area
    decap_share = 100.0 * decap_area / filler_area if filler_area > 0 else 0.0
    print(f"filler area {filler_area:.0f} um2 of {row_area:.0f} um2 of rows: decap {decap_area:.0f} um2, "
          f"fill cells {fill_area:.0f} um2, empty {filler_area - decap_area - fill_area:.0f} um2")
    print(f"decap share of the filler area: {decap_share:.1f}% (at least {args.decap_share_min_pct:.1f}%)")
    if decap_share < args.decap_share_min_pct:
        misses.append(f"decap share {decap_share:.1f}% under {args.decap_share_min_pct:.1f}%")

    for miss in misses:
        print(f"FAIL {miss}")
    print("spare cells and decap: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
