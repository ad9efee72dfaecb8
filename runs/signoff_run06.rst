Sign-off run on run 06
======================

1 Result
--------

``signoff run signoff/albion_ota.toml -j 13`` was started on the routed database of flow run 06 (commit 8219708
for the configuration) near the end of the session. The checks that had ended when the session closed are listed
in the table below, with the tool's own verdict line. Checks not in the table had not ended and were not judged.

=========  =======  ==================================================================================
Check      Verdict  Items, time and notes
=========  =======  ==================================================================================
lock       PASS     2 of 2
rebuilt    N/A      no [[rebuilt]] view is listed
frozen     N/A      the configuration freezes nothing
size       PASS     2 of 2 (72,360 synthesized cells against 1.5 x 100,000)
structure  PASS     7 of 7 (the scan lockup latches are the only latches)
design     PASS     14 of 14
antenna    N/A      the kit has no antenna rules
crossings  FAIL     6 of 7: an entry for the resets as synchronizers matched nothing, since the reset
                    entry takes them; removed, and ``--only crossings`` then passed 6 of 6
bench      PASS     16 of 16 (the runs took 42 s in all)
coverage   PASS     3 of 3
equiv      PASS     6 of 6 (compared with scan_en = 0; scan_out not compared)
placement  PASS     4 of 4
lvs        PASS     7 of 7
grid       PASS     7 of 7
power      PASS     4 of 4
macros     PASS     7 of 7
corners    PASS     11 of 11
gatesim    PASS     24 of 24 (the bench on the synthesized and the final netlist)
drc        FAIL     3 of 7: M4.W.3 (22) and M5.W.3 (124) on the 0.048 um pins, M7.W.2 (376) on the pads
                    of the macro grid's full-width stacks, V6.S.1-2-3 (18,469) in the grid's via arrays
mutants    PASS     2 of 2
=========  =======  ==================================================================================

The drc markers are listed in ``signoff/pending`` with their causes. All four come from the pins and the power
grid, not from the router, and each has a direct fix in flow/floorplan.tcl (pin width) or flow/pdn.tcl (cut pitch
and stack width of the macro grid).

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
