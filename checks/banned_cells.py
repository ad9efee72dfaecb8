#!/usr/bin/env python3
# ------------------------------------------------------------------
# banned_cells.py - instances of the cells that the kit update bans
# ------------------------------------------------------------------
# Run as: python3 checks/banned_cells.py [ODB]   (it runs the count under openroad -python)
#
# The kit update (the specification, section "ECO margin") bans every SLVT cell below x1 drive, fillers
# included, and the full-adder and majority cells in every Vt. The check counts such instances by master and
# passes only on a database that holds none.

import argparse
import fnmatch
import os
import shutil
import subprocess
import sys

TIMEOUT_S = 1800
BANNED = ("*xp*_ASAP7_75t_SL", "FAx1_ASAP7_75t_*", "MAJx2_ASAP7_75t_*", "MAJx3_ASAP7_75t_*",
          "MAJIxp5_ASAP7_75t_*")


def fail(message):
    print(f"banned_cells: FAIL: {message}")
    sys.exit(1)


def outer(args):
    """Runs the count in openroad, whose reader aborts on a damaged file, so that a crash still gives a verdict."""
    if not shutil.which("openroad"):
        fail("openroad is not installed")
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, "--inner", args.odb]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"openroad did not end within {TIMEOUT_S} s")
    lines = [line for line in result.stdout.splitlines() if not line.startswith("OpenROAD")]
    verdicts = [line for line in lines if line.startswith("banned_cells: ")]
    for line in lines:
        if line not in verdicts:
            print(line)
    if result.returncode or len(verdicts) != 1 or not verdicts[0].startswith("banned_cells: PASS"):
        if len(verdicts) == 1 and verdicts[0].startswith("banned_cells: FAIL"):
            print(verdicts[0])
            sys.exit(1)
        first = next((line.strip() for line in result.stderr.splitlines() if line.strip()), "no message")
        fail(f"openroad ended with code {result.returncode} and no verdict ({first[:200]})")
    print(verdicts[0])


def inner(args):
    import odb

    try:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        chip = db.getChip()
        block = chip.getBlock() if chip else None
    except Exception as error:  # the reader's own exceptions vary by version
        fail(f"{args.odb} can't be read: {error}")
    if block is None:
        fail(f"{args.odb} holds no block")

    total = 0
    counts = {}
    for inst in block.getInsts():
        total += 1
        master = inst.getMaster().getName()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in BANNED):
            counts[master] = counts.get(master, 0) + 1
    if not total:
        fail(f"{args.odb} holds no instances")

    for master in sorted(counts):
        print(f"{master:<28}{counts[master]:8d}")
    banned = sum(counts.values())
    if banned:
        fail(f"{banned} of {total} instances are of banned cells ({len(counts)} masters)")
    print(f"banned_cells: PASS: none of {total} instances is of a banned cell")


def main():
    parser = argparse.ArgumentParser(description="Count instances of the cells that the kit update bans.")
    parser.add_argument("odb", nargs="?", default="build/eco/eco_signoff.odb")
    parser.add_argument("--inner", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    if args.inner:
        inner(args)
    else:
        outer(args)


if __name__ == "__main__":
    main()
