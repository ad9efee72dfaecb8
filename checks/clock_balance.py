#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_balance.py - clock latency by sink group at one corner
# ------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit checks/clock_balance.py --odb ODB --spef SPEF --liberty LIB...

import argparse
import math
import os
import pathlib
import re
import statistics
import sys

try:
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", "2",
                           __file__, *sys.argv[1:]])

ROOT = pathlib.Path(__file__).resolve().parent.parent
SDC = ROOT / "constraints" / "albion_ota_func.sdc"

BOUND_PS = 30.0
LINK_INPUTS = "tgt_* plt_* ifft_* reg_*"
LINK_OUTPUTS = "tgt_* plt_* ifft_* reg_* scan_out*"

report = []


class Failure(Exception):
    pass


def say(line=""):
    print(line)
    report.append(line)


def finish(verdict, passed, path):
    say(f"clock balance: {'PASS' if passed else 'FAIL'} {verdict}")
    if path:
        pathlib.Path(path).write_text("\n".join(report) + "\n")
    sys.exit(0 if passed else 1)


# ==================================================================
# Timer session
# ==================================================================
class Timer:
    def __init__(self):
        # The design keeps no reference to its Tech, which must outlive it.
        self.tech = Tech()
        self.design = Design(self.tech)

    def __call__(self, command):
        # evalTclString hands back an error message as if it were a result, so every command runs under catch.
        self.design.evalTclString(f"set ::report_status [catch {{{command}}} ::report_result]")
        status = self.design.evalTclString("set ::report_status")
        result = self.design.evalTclString("set ::report_result")
        if status not in ("0", "2"):
            raise Failure(f"{command.split()[0]}: {result.strip()}")
        return result


RENAME = r"""
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
"""

# Outputs left open, such as the macros' unused read bits and the tree's dummy loads, have no parasitics.
UNANNOTATED = r"""
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} { error "cannot read report_parasitic_annotation" }
set missing {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "cannot find $name of report_parasitic_annotation" }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
}
set missing
"""


def open_corner(args):
    for path in [*args.liberty, args.odb, args.spef, SDC]:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    timer = Timer()

    timer("suppress_message STA 1212")
    for path in args.liberty:
        timer(f"read_liberty {{{path}}}")
    timer(f"read_db {{{args.odb}}}")

    # The tree builder escapes the slashes in the names it makes under a kept module, and the sign-off's
    # parasitics carry them plain, so they are made plain here too. The database is never written back.
    timer(RENAME)

    # The SPEF names its own hierarchy divider. It is read again after the constraints because the port budgets
    # time the design while they are read, and the timer keeps each net's reduced model from then on.
    with open(args.spef) as spef:
        divider = next((line.split()[1] for line in spef if line.startswith("*DIVIDER")), None)
    if divider is None:
        raise Failure(f"{args.spef} has no *DIVIDER line")

    def read_spef():
        timer(f"sta::set_path_divider {{{divider}}}")
        timer(f"read_spef {{{args.spef}}}")
        timer("sta::set_path_divider /")

    read_spef()
    timer("set ::clock_tree_built 1")
    timer(f"cd {{{ROOT}}}; read_sdc {{{SDC}}}")
    timer("set_propagated_clock [all_clocks]")
    timer("sta::set_analysis_type_cmd on_chip_variation")
    timer("sta::set_recovery_removal_checks_enabled 1")
    timer("sta::set_gated_clk_checks_enabled 1")
    read_spef()

    scenes = timer("llength [sta::scenes]")
    if scenes != "1":
        raise Failure(f"the session holds {scenes} corners, not one")
    if abs(float(timer("sta::unit_scale time")) / 1e-12 - 1) > 1e-6:
        raise Failure("the time unit is not ps")
    missing = timer(UNANNOTATED).split()
    if missing:
        raise Failure(f"{len(missing)} connected drivers have no parasitics in {args.spef}, such as {missing[0]}")
    return timer


# ==================================================================
# Clock paths
# ==================================================================
def clock_source(design, net, memo):
    """The clock port and the nearest clock gate above a clock net, or a reason why they can't be found."""
    if net is None:
        return None, None, "a clock pin is open"
    key = net.getName()
    if key in memo:
        return memo[key] or (None, None, f"clock net {key} is in a loop")
    memo[key] = None
    drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    if net.getBTerms():
        found = net.getBTerms()[0].getName(), None, None
    elif len(drivers) != 1:
        found = None, None, f"clock net {key} has {len(drivers)} drivers"
    else:
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            port, _, reason = clock_source(design, inst.findITerm("CLK").getNet(), memo)
            found = port, name(inst), reason
        elif (design.isBuffer(master) or design.isInverter(master)) and inst.findITerm("A"):
            found = clock_source(design, inst.findITerm("A").getNet(), memo)
        else:
            found = None, None, f"clock path passes {name(inst)} ({master.getName()})"
    memo[key] = found
    return found


def name(inst):
    return inst.getName().replace("\\", "")


# ==================================================================
# Sinks
# ==================================================================
COLLECT = r"""
set rows {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend rows [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [get_property $pin arrival_max_rise]] \t]
}
join $rows \n
"""

PORT_REGISTERS = r"""
set found {}
set inputs  [get_ports -quiet -filter "direction == input"  {%s}]
set outputs [get_ports -quiet -filter "direction == output" {%s}]
set ends {}
if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -group_path_count 10000000 -endpoint_path_count 1] {
        lappend ends [$end pin]
    }
}
if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -group_path_count 10000000 -endpoint_path_count 1] {
        lappend ends [lindex [[$end path] pins] 0]
    }
}
foreach pin $ends {
    if {![$pin is_top_level_port]} { lappend found [[sta::sta_to_db_inst [$pin instance]] getName] }
}
join [lsort -unique $found] \n
""" % (LINK_INPUTS, LINK_OUTPUTS)


def collect(timer, design):
    block = design.getBlock()
    clocks = {}
    for line in timer("join [lmap clock [all_clocks] { list [get_full_name $clock] "
                      "[get_full_name [get_property $clock sources]] }] \\n").splitlines():
        clock, port = line.split()
        clocks[port] = clock

    sinks = []
    memo = {}
    for line in timer(COLLECT).splitlines():
        inst_name, pin, arrival = line.split("\t")
        inst = block.findInst(inst_name)
        if inst is None:
            raise Failure(f"{inst_name} is not in the database")
        try:
            arrival = float(arrival)
        except ValueError:
            arrival = math.inf
        if not abs(arrival) < 1e6:
            raise Failure(f"{name(inst)}/{pin} has no rising clock arrival")
        port, gate, reason = clock_source(design, inst.findITerm(pin).getNet(), memo)
        if reason:
            raise Failure(f"{name(inst)}/{pin}: {reason}")
        if port not in clocks:
            raise Failure(f"{name(inst)}/{pin} is clocked from {port}, which holds no clock")
        sinks.append(dict(inst=name(inst), clock=clocks[port], gate=gate, arrival=arrival,
                          macro=inst.getMaster().isBlock()))
    if not any(not sink["macro"] for sink in sinks):
        raise Failure("no register clock pin found")

    registers = {name(block.findInst(line)) for line in timer(PORT_REGISTERS).splitlines() if line}
    return sinks, registers


# ==================================================================
# Tables
# ==================================================================
def table(header, rows):
    """A reStructuredText simple table, with columns of figures aligned right."""
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    numeric = [all(re.fullmatch(r"[+-]?[\d.]*|no path", str(cell)) for cell in column[1:]) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:>{w}}" if right else f"{cell:<{w}}"
                         for cell, w, right in zip(cells, widths, numeric)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def figures(arrivals, reference):
    mean = statistics.fmean(arrivals)
    offset = "" if reference is None else f"{mean - reference:+.1f}"
    return [len(arrivals), f"{min(arrivals):.1f}", f"{mean:.1f}", f"{max(arrivals):.1f}", offset]


def main():
    parser = argparse.ArgumentParser(description="Clock arrival by sink group, and each clock gate against the "
                                                 "ungated flops.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--bound", type=float, default=BOUND_PS, help="ps between a gate's mean and the ungated mean")
    parser.add_argument("--report", help="file that receives the tables and the verdict")
    args = parser.parse_args()

    try:
        balance(args)
    except Failure as error:
        finish(str(error), False, args.report)
    except Exception as error:
        finish(f"{type(error).__name__}: {error}", False, args.report)


def balance(args):
    timer = open_corner(args)
    sinks, port_registers = collect(timer, timer.design)

    clocks = sorted({sink["clock"] for sink in sinks})
    flops = [sink for sink in sinks if not sink["macro"]]
    ungated = {clock: [s["arrival"] for s in flops if s["clock"] == clock and not s["gate"]] for clock in clocks}
    means = {clock: statistics.fmean(values) for clock, values in ungated.items() if values}

    # Groups
    say(f"Clock arrival (late, rising) at every register clock pin at {args.corner}, in ps. The offset is each "
        "group's mean less the mean of the ungated flops of its clock.")
    say()
    groups = (
        ("ungated flops", lambda s: not s["macro"] and not s["gate"]),
        ("flops behind clock gates", lambda s: not s["macro"] and s["gate"]),
        ("macro clock pins", lambda s: s["macro"]),
        ("port registers", lambda s: not s["macro"] and s["inst"] in port_registers),
    )
    rows = []
    for clock in clocks:
        for label, member in groups:
            arrivals = [s["arrival"] for s in sinks if s["clock"] == clock and member(s)]
            if arrivals:
                rows.append([label, clock, *figures(arrivals, means.get(clock))])
    for line in table(["Group", "Clock", "Count", "Min", "Mean", "Max", "Offset"], rows):
        say(line)
    say()

    # Clock gates
    gates = {}
    for sink in flops:
        if sink["gate"]:
            gates.setdefault((sink["gate"], sink["clock"]), []).append(sink["arrival"])
    problems = [f"{clock} has no ungated flop" for clock in clocks if clock not in means]
    if not gates:
        problems.append("no flop is behind a clock gate")
    if not port_registers:
        problems.append("no port register found")
    if problems:
        raise Failure(", ".join(problems))

    say(f"Flops behind each clock gate at {args.corner}, in ps, against the ungated mean of the gate's clock.")
    say()
    rows = []
    worst = None
    for (gate, clock), arrivals in sorted(gates.items(), key=lambda item: natural(item[0][0])):
        offset = statistics.fmean(arrivals) - means[clock]
        if worst is None or abs(offset) > abs(worst[2]):
            worst = (gate, clock, offset)
        rows.append([gate, clock, *figures(arrivals, means[clock])])
    for line in table(["Clock gate", "Clock", "Flops", "Min", "Mean", "Max", "Offset"], rows):
        say(line)
    say()

    gate, clock, offset = worst
    outside = sum(1 for (g, c), values in gates.items() if abs(statistics.fmean(values) - means[c]) > args.bound)
    verdict = (f"worst gate {gate} {offset:+.1f} ps from the ungated mean of {clock}, "
               f"{outside} of {len(gates)} gates outside {args.bound:g} ps at {args.corner}")
    finish(verdict, outside == 0, args.report)


if __name__ == "__main__":
    main()
