#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py - share of SLVT cells in the layout
# ------------------------------------------------------------------

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]])

LIMIT_PCT = 32.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Count SLVT standard cells against all standard cells.")
    parser.add_argument("odb", nargs="?", default="build/flow/6_final.odb")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    # Fill, taps and macros are not logic cells.
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType().startswith(PHYSICAL_TYPES):
            continue
        flavor = master.getName().rsplit("_", 1)[-1]
        counts[flavor] = counts.get(flavor, 0) + 1

    total = sum(counts.values())
    if not total:
        fail(f"{args.odb} holds no standard cells")
    for flavor in sorted(counts):
        print(f"{flavor:>4}  {counts[flavor]:8d}  {100.0 * counts[flavor] / total:6.2f} %")
    share = 100.0 * counts.get("SL", 0) / total
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is over {LIMIT_PCT}%")
    print(f"slvt_share: PASS: {share:.2f}% of {total} cells are SLVT (limit {LIMIT_PCT}%)")


main()
