Run 06: narrow rail stacks and rebuffered clock leaves
======================================================

1 Result
--------

Run 06 repeats the flow from the floorplan with the two fixes that run 05 called for: rail-to-M9 via stacks four
cuts wide instead of the strap's 1.6 um, and ``repair_clock_nets -max_wire_length 35`` after the tree. Global
routing gained 14% of routing resources, kept no overflow and met setup and hold. The detailed router started
with 39% fewer violations and almost no M3 shorts, and ended after 64 minutes with none. The block was filled,
extracted with the platform's rules and streamed to GDS. The figures are compared in the table below; the final
timing is the flow's own report on its extraction (setup at SS, hold at SS and FF, scan enable free).

=======================================  ====================  ====================
Figure                                   Run 05                Run 06
=======================================  ====================  ====================
Placed setup WNS at SS, ideal clocks     +95.6 ps              +78.3 ps
Clock-pin slew at TT after the tree      109.2 ps              44.7 ps
Macro clock ahead of the flops at SS     35 to 89 ps           58 to 89 ps
Hold at SS / FF after the tree           +27.3 / +14.1 ps      +20.5 / +14.4 ps
Routing resources at global route        5,321,766             6,088,906
Usage at global route                    16.64%                13.90%
Overflow                                 0                     0
Setup WNS at SS, global route            +9.0 ps               +7.6 ps
Hold at SS / FF, global route            +24.2 / +10.0 ps      +23.1 / +10.2 ps
Instances after global route             80,472                80,501
Detailed route, iteration 0              36,477 violations     22,239 violations
Detailed route, last iteration           18,199 (stopped)      0 (iteration 6)
Signal wire length                       \-                    490,783 um
Setup WNS / TNS at SS, final             \-                    +39.9 ps / 0
Hold at SS / FF, final                   \-                    +12.9 / -2.0 ps
SLVT share, final                        \-                    21.43% of 73,440
=======================================  ====================  ====================

The final hold misses at FF are scan-shift paths between neighbouring chain flops on different clock branches
(for example ``u_coef_store/coef_row2[12]`` into the scan input of ``u_regs/u_file/lambda_q[11]``, -2.03 ps).
They are left to a scripted ECO stage on the routed database.

2 Detailed route
----------------

After iteration 0 the violations are spread over M2 end-of-line keep-outs (8,361), M2 and M3 rechecks (6,335) and
M2 shorts (1,882)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    121      0     84      0      5      0     12      0
    EOL                  0   1506      0    128      0     30      0     12      0     18      0     15
    Metal Spacing       51    496      0    398      0    189      0    278      0    200      0     26
    Recheck             20   4106      0   2229      0    381      0     41      0      0      0      0
    Short                0   1882     68    643      5    120     16     23      1     10      3     14
    eolKeepOut           0   8361      0    484      0    120      0     43      0     54      0     10

The violations fell to 1,828 after iteration 2, 63 after iteration 3, 2 after iteration 4 and none after
iteration 6, at a peak of 31.7 GB on 8 threads.

3 Not checked
-------------

The whole sign-off run on this database is recorded in runs/signoff_run06.rst. The hand-off views were not
written. The clock-pin slew figure is from the tree's own
placement-parasitic estimate at TT.
