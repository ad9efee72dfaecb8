#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py - worst slack by path class at one corner
# ------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit checks/path_classes.py --odb ODB --spef SPEF --liberty LIB...

import argparse
import os
import pathlib
import sys

try:
    import openroad  # noqa: F401
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "2",
                           __file__, *sys.argv[1:]])

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from clock_balance import Failure, open_corner, table  # noqa: E402

# ==================================================================
# Path classes
# ==================================================================
# Each class is one or more legs, and a leg is a pair of start and end point sets. A set is a kind of object
# (cells for registers and macros, inputs or outputs for ports, clocks) with a regular expression over the
# timer's names, or None for any. The timer names an instance by its flat name, such as
# u_inv/g_entry[31].entry_q[18]$_DFF_P_.
#              kind       pattern                                                     label
COEF_MACRO  = ("cells",   r"^u_coef_store/u_bank[01]_row[0-3]/u_ram$",                "coefficient macros")
CAPTURE     = ("cells",   r"^u_coef_store/coef_row[0-3]\[\d+\]\$",                    "capture registers")
OPERAND     = ("cells",   r"^u_apply/g_column\[\d\]\.u_column/operand_q\[\d+\]\$",    "column operands")
MULTIPLIER  = ("cells",   r"^u_apply/g_column\[\d\]\.u_column/u_mult_(ii|iq|qi|qq)/", "multipliers")
LANE        = ("cells",   r"^u_inv/g_lane\[\d+\]\.",                                  "inversion lanes")
INV_CONTROL = ("cells",   r"^u_inv/(state|count|refresh_busy|inv_rd_en|inv_rd_addr|arrive|arrive_count|load_en"
                          r"|load_index_high|load_index_low|gram_phase|issue_done|group|term|step|block_q|col_q"
                          r"|pending|sat_run)(\[\d+\])?\$",                           "inversion control")
PILOT_ACC   = ("cells",   r"^u_pilot_acc/",                                           "pilot accumulator")
LINK_IN     = ("inputs",  r"^(tgt|plt|ifft)_",                                        "link inputs")
LINK_OUT    = ("outputs", r"^(tgt|plt|ifft)_",                                        "link outputs")
MAIN        = ("clocks",  r"^clk_main$",                                              "clk_main")
REG         = ("clocks",  r"^clk_reg$",                                               "clk_reg")

# The macros' read data is captured in u_coef_store and again in each column's operand register before the
# multipliers, so the coefficient read is timed as three legs.
CLASSES = (
    # name          title                          legs (from, to)
    ("coefficient", "coefficient read",            [(COEF_MACRO, CAPTURE), (CAPTURE, OPERAND), (OPERAND, MULTIPLIER)]),
    ("multiplier",  "apply multiplier pipeline",   [(MULTIPLIER, MULTIPLIER)]),
    ("lane",        "inversion lane",              [(LANE, LANE)]),
    ("control",     "inversion control",           [(INV_CONTROL, None)]),
    ("pilot",       "pilot accumulation",          [(PILOT_ACC, PILOT_ACC)]),
    ("link",        "link ports",                  [(LINK_IN, None), (None, LINK_OUT)]),
    ("crossing",    "clock-domain crossings",      [(MAIN, REG), (REG, MAIN)]),
    ("all",         "all paths",                   [(None, None)]),
)

LEG = r"""
proc class_objects {kind pattern} {
    switch $kind {
        cells   { set pool [all_registers -cells] }
        inputs  { set pool [all_inputs] }
        outputs { set pool [all_outputs] }
        clocks  { set pool [all_clocks] }
    }
    return [lmap object $pool { if {![regexp -- $pattern [get_full_name $object]]} continue; set object }]
}

proc class_leg {delay from to} {
    set options {}
    foreach {option side} [list -from $from -to $to] {
        if {![llength $side]} continue
        set objects [class_objects {*}$side]
        if {![llength $objects]} { return "" }
        lappend options $option $objects
    }
    set rows {}
    foreach end [find_timing_paths -path_delay $delay {*}$options -group_path_count 10000000 -endpoint_path_count 1] {
        lappend rows [join [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
    join $rows \n
}
"""

report = []


def say(line=""):
    print(line)
    report.append(line)


def finish(verdict, passed, path):
    say(f"path classes: {'done' if passed else 'FAIL'} {verdict}")
    if path:
        pathlib.Path(path).write_text("\n".join(report) + "\n")
    sys.exit(0 if passed else 1)


def tcl_side(side):
    return "{}" if side is None else "{%s {%s}}" % side[:2]


def label(side):
    return "any" if side is None else side[2]


def worst(ends):
    end = min(ends, key=lambda pin: ends[pin][0])
    return ends[end][0], ends[end][1], end, len(ends)


def class_paths(timer, delay, legs):
    """The worst path and endpoint count of the class and of each leg, None where nothing matched."""
    ends = {}
    found = []
    for start_set, end_set in legs:
        leg = {}
        for line in timer(f"class_leg {delay} {tcl_side(start_set)} {tcl_side(end_set)}").splitlines():
            slack, end, start = line.split("\t")
            slack = float(slack)
            for target in (leg, ends):
                if end not in target or slack < target[end][0]:
                    target[end] = (slack, start)
        found.append((f"{label(start_set)} to {label(end_set)}", worst(leg) if leg else None))
    return (worst(ends) if ends else None), found


def main():
    parser = argparse.ArgumentParser(description="Worst slack of each path class at one corner.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--corner", help="corner name for the report (SS, or FF with --hold)")
    parser.add_argument("--hold", action="store_true", help="hold paths instead of setup paths")
    parser.add_argument("--expect-empty", action="append", default=[], choices=[name for name, _, _ in CLASSES],
                        help="a class that may match no path")
    parser.add_argument("--report", help="file that receives the table")
    args = parser.parse_args()
    args.corner = args.corner or ("FF" if args.hold else "SS")

    try:
        classes(args)
    except Failure as error:
        finish(str(error), False, args.report)
    except Exception as error:
        finish(f"{type(error).__name__}: {error}", False, args.report)


def classes(args):
    timer = open_corner(args)
    timer(LEG)
    check, delay = ("hold", "min") if args.hold else ("setup", "max")

    rows = []
    leg_rows = []
    empty = []
    overall = None
    for name, title, legs in CLASSES:
        found, parts = class_paths(timer, delay, legs)
        if found is None:
            rows.append([title, "no path", "", "", 0])
            if name not in args.expect_empty:
                empty.append(name)
            continue
        slack, start, end, count = found
        rows.append([title, f"{slack:+.1f}", start, end, count])
        if name == "all":
            overall = slack
        if len(parts) > 1:
            for leg, result in parts:
                leg_rows.append([title, leg, *((f"{result[0]:+.1f}", result[3]) if result else ("no path", 0))])
                if result is None and name not in args.expect_empty:
                    empty.append(f"{name} ({leg})")

    say(f"Worst {check} slack of each path class at {args.corner}, in ps, with its start and end point and the "
        "number of endpoints that the class reaches.")
    say()
    for line in table(["Class", "Slack", "Start point", "End point", "Endpoints"], rows):
        say(line)
    say()
    say(f"The classes of more than one leg are given by leg below, in ps at {args.corner}.")
    say()
    for line in table(["Class", "Leg", "Slack", "Endpoints"], leg_rows):
        say(line)
    say()

    if empty:
        finish(f"no path in {', '.join(empty)} at {args.corner}", False, args.report)
    figure = "no path" if overall is None else f"{overall:+.1f} ps"
    finish(f"{len(CLASSES)} classes at {args.corner}, worst {check} slack {figure}", True, args.report)


if __name__ == "__main__":
    main()
