#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_skew.py - clock skew paid by the worst setup paths
# ------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit checks/path_skew.py --odb ODB --spef SPEF --liberty LIB...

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
from clock_balance import BOUND_PS, Failure, open_corner, table  # noqa: E402

CLOCK = "clk_main"
LISTED = 10

# The worst setup path of every endpoint. Both clock pins are read as late arrivals, so the difference is the
# skew at one derating, and the OCV of the branches that the two pins do not share stays in the slack.
PATHS = r"""
proc skew_rows {} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $end $property]
            lappend clocks [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
        }
        set capture [get_property $end endpoint_clock_pin]
        lappend ends [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]] {*}$clocks \
            [expr {$capture eq "NULL" ? "" : [get_full_name $capture]}]]
    }

    # Arrivals are read only once the path ends are no longer needed, since reading one may free them.
    set rows {}
    foreach item $ends {
        lassign $item slack pin start launch_clock capture_clock capture
        set kind register
        if {$launch_clock eq "" || $capture eq "" || [string first / $start] < 0} {
            set kind port
        } elseif {$launch_clock ne "%(clock)s" || $capture_clock ne "%(clock)s"} {
            set kind other
        } else {
            foreach name [list $start $capture] {
                set master [[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster]
                if {[$master isBlock]} { set kind macro }
                if {[string match ICG* [$master getName]]} { set kind gate }
            }
        }
        if {$kind ne "register"} {
            lappend rows [join [list $kind $slack $pin] \t]
            continue
        }
        set launch "[file dirname $start]/CLK"
        lappend rows [join [list $kind $slack $launch $capture [get_property [get_pins $launch] arrival_max_rise] \
            [get_property [get_pins $capture] arrival_max_rise]] \t]
    }
    join $rows \n
}
""" % {"clock": CLOCK}

# Paths that start or end elsewhere are counted apart. The macros are clocked ahead of the flops on purpose, and
# a clock gate is clocked above its own flops, so neither is held to the bound.
APART = {
    "port": "start or end at a port",
    "other": "start or end on another clock",
    "macro": "start or end at a macro clock pin",
    "gate": "end at a clock gate's enable",
}

report = []


def say(line=""):
    print(line)
    report.append(line)


def finish(verdict, passed, path):
    say(f"path skew: {'PASS' if passed else 'FAIL'} {verdict}")
    if path:
        pathlib.Path(path).write_text("\n".join(report) + "\n")
    sys.exit(0 if passed else 1)


def parse(text):
    """Register paths as (slack, skew, start, capture, launch, capture arrival), and the count of each other kind."""
    paths = []
    apart = {kind: 0 for kind in APART}
    for line in text.splitlines():
        if not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] in apart and len(fields) == 3:
            apart[fields[0]] += 1
            continue
        if fields[0] != "register" or len(fields) != 6:
            raise Failure(f"cannot read path line {line!r}")
        slack, launch, capture = float(fields[1]), float(fields[4]), float(fields[5])
        paths.append((slack, launch - capture, fields[2], fields[3], launch, capture))
    return paths, apart


def judge(paths, apart, bound, window, corner, source):
    judged = [path for path in paths if path[0] < window]
    if not judged:
        raise Failure(f"no register path of {CLOCK} with less than {window:g} ps of slack in {source}")

    rows = lambda chosen: [[f"{p[0]:+.1f}", f"{p[1]:+.1f}", f"{p[4]:.1f}", f"{p[5]:.1f}", p[2], p[3]]
                           for p in chosen]
    header = ["Slack", "Skew", "Launch", "Capture", "Launch clock pin", "Capture clock pin"]

    say(f"Clock skew paid by the worst setup path of each register endpoint of {CLOCK} at {corner}, in ps: the late "
        "arrival at the launching clock pin less the late arrival at the capturing one. The paths with the least "
        "slack come first.")
    say()
    for line in table(header, rows(sorted(judged)[:LISTED])):
        say(line)
    say()
    say(f"Of the {len(judged)} paths with less than {window:g} ps of slack, those that pay the most skew are given "
        f"below, in ps at {corner}.")
    say()
    for line in table(header, rows(sorted(judged, key=lambda p: -p[1])[:LISTED])):
        say(line)
    say()
    beyond = [path for path in paths if path[0] >= window]
    if beyond:
        most = max(beyond, key=lambda p: p[1])
        say(f"The other {len(beyond)} register paths have {window:g} ps of slack or more and pay up to "
            f"{most[1]:+.1f} ps of skew ({most[2]} to {most[3]}, {most[0]:+.1f} ps of slack).")
        say()
    say("Endpoints whose worst path is not a register path of the clock are counted apart.")
    say()
    for line in table(["Kind", "Endpoints"], [[APART[kind], count] for kind, count in apart.items()]):
        say(line)
    say()

    over = [p for p in judged if p[1] > bound]
    worst = max(judged, key=lambda p: p[1])
    if over:
        finish(f"{len(over)} of {len(judged)} register paths under {window:g} ps of slack pay more than {bound:g} ps "
               f"of skew at {corner}, worst {worst[1]:+.1f} ps ({worst[2]} to {worst[3]})", False, report_path)
    finish(f"{len(judged)} register paths under {window:g} ps of slack at {corner}, worst skew {worst[1]:+.1f} ps "
           f"against {bound:g} ps", True, report_path)


report_path = None


def main():
    global report_path
    parser = argparse.ArgumentParser(description="Clock skew paid by the worst setup path of each endpoint.")
    parser.add_argument("--odb")
    parser.add_argument("--spef")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--bound", type=float, default=BOUND_PS, help="skew bound in ps")
    parser.add_argument("--window", type=float, default=150.0, help="paths with less slack than this are judged, ps")
    parser.add_argument("--rows", help="path lines as the timer writes them, instead of a timing session")
    parser.add_argument("--rows-out", help="file that receives the path lines of the timing session")
    parser.add_argument("--report", help="file that receives the tables")
    args = parser.parse_args()
    report_path = args.report

    try:
        if args.rows:
            if not os.path.isfile(args.rows):
                raise Failure(f"{args.rows} is missing")
            text, source = pathlib.Path(args.rows).read_text(), args.rows
        else:
            if not (args.odb and args.spef and args.liberty):
                raise Failure("--odb, --spef and --liberty are needed without --rows")
            timer = open_corner(args)
            timer(PATHS)
            text, source = timer("skew_rows"), args.odb
            if args.rows_out:
                pathlib.Path(args.rows_out).write_text(text + "\n")
        judge(*parse(text), args.bound, args.window, args.corner, source)
    except Failure as error:
        finish(str(error), False, args.report)
    except Exception as error:
        finish(f"{type(error).__name__}: {error}", False, args.report)


if __name__ == "__main__":
    main()
