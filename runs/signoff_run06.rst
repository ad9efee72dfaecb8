Sign-off run on run 06
======================

1 Result
--------

``signoff run signoff/albion_ota.toml -j 13`` ran whole on the routed database of flow run 06 (configuration of
commit 8219708) in 31 minutes. Its verdict line was::

    SIGNOFF FAIL albion_ota (not signed off): 23 passed; failed: rtl, crossings, drc, slack, clocks, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The run's figures include setup slack +35.9 ps and hold slack -2.0 ps over both modes and corners, 94.6 mW on the
workload, a die of 59,984 um2 and 490,780 um of signal wire. Each check is listed in the table below.

===========  =======  ================================================================================
Check        Verdict  Items and notes
===========  =======  ================================================================================
lock         PASS     2 of 2
size         PASS     2 of 2 (72,360 synthesized cells against 1.5 x 100,000)
structure    PASS     7 of 7 (the scan lockup latches are the only latches)
design       PASS     14 of 14
bench        PASS     16 of 16 (the runs took 42 s in all)
coverage     PASS     3 of 3
mutants      PASS     2 of 2
gatesim      PASS     24 of 24
equiv        PASS     6 of 6 (compared with scan_en = 0)
rtl          FAIL     5 of 6: 1,607 of 10,213 registers reported with other next states than the RTL
crossings    FAIL     6 of 7: an entry for the resets as synchronizers matched nothing, because the reset
                      entry takes them; removed afterwards, and ``--only crossings`` then passed 6 of 6
placement    PASS     4 of 4
macros       PASS     7 of 7
grid         PASS     7 of 7
routing      PASS     6 of 6
power        PASS     4 of 4
ir           PASS     2 of 2
drc          FAIL     3 of 7: M4.W.3 (22) and M5.W.3 (124) on the 0.048 um pins, M7.W.2 (376) on the pads
                      of the macro grid's full-width stacks, V6.S.1-2-3 (18,469) in the grid's via arrays
lvs          PASS     7 of 7
corners      PASS     11 of 11
parasitics   PASS     3 of 3
slack        FAIL     40 of 42: hold at FF, -2.0 ps on one scan-shift endpoint, in func and shift
clocks       FAIL     13 of 16: port-register skew 72.8 ps against 58.1 ps (5 of 158 registers); clock-pin
                      slew 74.0 ps against 60 ps at TT on 14 pins, in func and shift
electrical   PASS     13 of 13
sdc          PASS     21 of 21
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
goals        PASS     3 of 3 (latency 14, refresh 76,565, stall 0)
record       FAIL     runs/signoff.csv does not exist yet
antenna      N/A      the kit has no antenna rules
rebuilt      N/A      no [[rebuilt]] view is listed
frozen       N/A      the configuration freezes nothing
levels       N/A      no hardened block
faults       N/A      no [[fault]] is listed
===========  =======  ================================================================================

Every failing item stands in ``signoff/pending`` with its figure and cause, except the crossings entry, which is
fixed. The drc markers come from the pin widths and the power grid, not from the router, and each has a direct fix
in flow/floorplan.tcl (pin width) or flow/pdn.tcl (cut pitch and stack width of the macro grid). The rtl failure
is not understood yet: the synthesized and final netlists are proved equal, and the bench passes on both.

2 Own checks
------------

The project's own checks on the same database are listed below.

===================  =======  ===========================================================
Check                Verdict  Figure
===================  =======  ===========================================================
scan flush           PASS     16 chains flush over 731 shift cycles on 6_final.v
SLVT share           PASS     21.43% of 73,440 cells (limit 32%)
utilization          PASS     53.04% over the L core, taps included (target 53 +/- 0.5)
floorplan and scan   PASS     every target of the floorplan check, 16 chains
four-state check     PASS     no unknown control output after reset
===================  =======  ===========================================================
