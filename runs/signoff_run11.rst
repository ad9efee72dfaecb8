Sign-off run on run 11
======================

1 Verdict
---------

``make signoff`` at commit 83cc37c, in a fresh clone whose build folder held a copy of run 10's stages, built flow
run 11 (runs/run11.rst) and ran ``signoff run signoff/albion_ota.toml -j 8`` whole on it, without ``--record``, so
the record check compared the run's figures with the committed runs/signoff.csv, which held run 08's. The run took
35 minutes and ended in::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which lies outside the project's working copy. The same
limits file is compared by ``signoff lock`` in the working copy, which passed. The outline goal
(``die_area_um2`` at most 59,900) was judged among the goals. The run's main figures are listed below.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup slack, worst              +43.9 ps (func, SS)
Hold slack, worst               +0.6 ps (func and shift, FF)
Clock-pin slew at TT            38.0 ps (limit 60 ps)
Port-register skew at SS        45.2 ps on ``clk_main`` (limit 58.1 ps)
Static IR drop                  0.40 % on VDD, 0.56 % on VSS (limit 2.5 %)
Power on the workload, TT       94.6 mW
Logic cells at synthesis        66,746, buffers and ties aside
Placed standard cells           73,648, with 7,047 taps apart
Signal wire length              490,807 um
Die bounding box                59,897 um2 (goal 59,900 um2)
==============================  ==================================================

2 Checks
--------

Each check is listed in the table below.

===========  =======  ================================================================================
Check        Verdict  Items and notes
===========  =======  ================================================================================
design       PASS     14 of 14
bench        PASS     16 of 16
coverage     PASS     3 of 3 (99.3 % of lines, 97.1 % of branches)
mutants      PASS     2 of 2 (30 of 30 general, 18 of 20 control)
gatesim      PASS     24 of 24, synthesized and final netlists
size         PASS     2 of 2
equiv        PASS     6 of 6 (compared with scan_en = 0)
rtl          PASS     7 of 7 (13 of 32,343 compare points rest on random cycles)
structure    PASS     7 of 7 (the two scan lockup latches are listed)
crossings    PASS     6 of 6
placement    PASS     4 of 4
macros       PASS     7 of 7
grid         PASS     7 of 7
routing      PASS     6 of 6
power        PASS     4 of 4
ir           PASS     2 of 2
drc          PASS     3 of 3 (the deck ran on 126 of the die's 630 windows)
lvs          PASS     7 of 7 (metal and vias traced to the cells' pins, no device extraction)
corners      PASS     11 of 11
parasitics   PASS     3 of 3
slack        PASS     42 of 42
clocks       PASS     16 of 16
electrical   PASS     13 of 13
sdc          PASS     21 of 21
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
goals        PASS     4 of 4 (latency 14, refresh 76,565, stall 0, die 59,897 um2)
record       PASS     18 of 18, against run 08's figures
lock         N/A      no lock folder beside the clone
antenna      N/A      the kit has no antenna rules
rebuilt      N/A      no [[rebuilt]] view is listed
frozen       N/A      the configuration freezes nothing
levels       N/A      no hardened block
faults       N/A      no [[fault]] is listed
===========  =======  ================================================================================

The command's notes that bear on what it covered: the drc deck ran on a sample of 126 of 630 windows, and 75,275
markers in 20 rules that the kit's stock blocks also break were not judged. Paths through the fakeram macros are
estimates, since their timing views are typical only. The two surviving control mutants (93 and 111) are the
ones that runs/mutants.rst argues cannot reach an output.

3 Own checks
------------

After the command, ``make signoff`` ran the project's own checks, whose verdict lines are in runs/own_checks.txt.
All passed::

    xcheck: PASS
    scan_flush: PASS: 16 chains flush over 731 shift cycles
    slvt_share: PASS: 20.12% of 73648 cells are SLVT (limit 32.0%)
    utilization: PASS
    floorplan check: PASS (0 failures)
    clock balance: PASS worst gate u_pilot_acc/u_total_gate/u_icg +24.3 ps from the ungated mean of clk_main,
    0 of 50 gates outside 30 ps at SS
