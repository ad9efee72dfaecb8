Sign-off runs on run 08
=======================

1 First whole run
-----------------

``make signoff`` ran the project's own checks and ``signoff run signoff/albion_ota.toml -j 8 --record`` whole on
the routed database of flow run 08 at commit 00da033 in 31 minutes. Its verdict line was::

    SIGNOFF FAIL albion_ota (not signed off): 27 passed; failed: clocks, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Both failures were pending rows under which nothing failed any more (clock-pin slew at TT, port-register skew,
and the record file, which this run wrote). Every check of the design itself passed. The run's figures are listed
below.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup slack, worst              +26.7 ps (func, SS)
Hold slack, worst               +6.5 ps
Clock-pin slew at TT            42.6 ps at ``u_apply/in_first_q`` (limit 60 ps)
Port-register skew at SS        53.2 ps on ``clk_main`` (limit 58.1 ps), 0 of 152 over
Static IR drop                  0.73% on VDD, 1.47% on VSS (limit 2.5%)
Power on the workload, TT       94.5 mW
Synthesized cells               66,746, buffers and ties aside (limit 150,000)
Signal wire length              488,960 um
Die and core area               59,897 um2 and 57,699 um2
==============================  ==================================================

Each check is listed in the table below.

===========  =======  ================================================================================
Check        Verdict  Items and notes
===========  =======  ================================================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16
coverage     PASS     3 of 3 (99.3% of lines, 97.1% of branches)
mutants      PASS     2 of 2 (30 of 30 general, 18 of 20 control)
gatesim      PASS     24 of 24, synthesized and final netlists
size         PASS     2 of 2
equiv        PASS     6 of 6 (compared with scan_en = 0)
rtl          PASS     7 of 7
structure    PASS     7 of 7 (the two scan lockup latches are listed)
crossings    PASS     6 of 6
placement    PASS     4 of 4
macros       PASS     7 of 7
grid         PASS     7 of 7
routing      PASS     6 of 6
power        PASS     4 of 4
ir           PASS     2 of 2
drc          PASS     3 of 3 (the deck ran on 126 of the die's 630 windows)
lvs          PASS     7 of 7
corners      PASS     11 of 11
parasitics   PASS     3 of 3
slack        PASS     42 of 42
clocks       FAIL     16 of 19: the three failing items were stale pending rows
electrical   PASS     13 of 13
sdc          PASS     21 of 21
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
goals        PASS     3 of 3 (latency 14, refresh 76,565, stall 0)
record       FAIL     0 of 1: the stale pending row; the run wrote runs/signoff.csv
antenna      N/A      the kit has no antenna rules
rebuilt      N/A      no [[rebuilt]] view is listed
frozen       N/A      the configuration freezes nothing
levels       N/A      no hardened block
faults       N/A      no [[fault]] is listed
===========  =======  ================================================================================

The command's notes that bear on coverage of the checks: the drc deck ran on a sample of 126 of 630 windows,
and 75,554 markers in 21 rules that the kit's stock blocks also break were not judged. Paths through the
fakeram macros are estimates, since their timing views are typical only. rtl rests 7 of 32,342 compare points
on random cycles.

2 Second whole run
-----------------

With the four stale rows removed (commit 785a7ba), ``make signoff`` ran the own checks and the whole sign-off run
again on the same database, with ``--record``, in 33 minutes. Every figure equalled the first run's. Its verdict
line was::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote runs/signoff.csv. The next whole run without
``--record`` compares its figures with that file.

3 Own checks
------------

The project's own checks ran on the same database and passed (runs/own_checks.txt): the four-state check, the
scan flush of 16 chains over 731 cycles, an SLVT share of 20.33%, a starting utilization of 53.05% and the
floorplan and scan targets.
