#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py - starting utilization of the L core
# ------------------------------------------------------------------

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]])

TARGET_PCT = 53.0
TOLERANCE_PCT = 0.5
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def fail(message):
    print(f"utilization: FAIL: {message}")
    sys.exit(1)


def polygon_area(points):
    area = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def main():
    parser = argparse.ArgumentParser(description="Cells and macros of the floorplan over the core area.")
    parser.add_argument("odb", nargs="?", default="build/flow/2_1_floorplan.odb")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # The core is a polygon for the L outline.
    points = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    if len(points) >= 3:
        core = polygon_area(points) / scale**2
    else:
        box = block.getCoreArea()
        core = box.dx() * box.dy() / scale**2
    if core <= 0:
        fail("the database has no core area")

    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale**2
        if master.isBlock():
            macros += area
        elif not master.isFiller() and not master.getType().startswith(PHYSICAL_TYPES):
            cells += area

    utilization = 100.0 * (cells + macros) / core
    print(f"core area      {core:12.1f} um2")
    print(f"cell area      {cells:12.1f} um2")
    print(f"macro area     {macros:12.1f} um2")
    print(f"utilization    {utilization:12.2f} %  (target {TARGET_PCT} +/- {TOLERANCE_PCT})")
    if abs(utilization - TARGET_PCT) > TOLERANCE_PCT:
        fail(f"starting utilization {utilization:.2f}% is not {TARGET_PCT}% within {TOLERANCE_PCT} point")
    print("utilization: PASS")


main()
