Run 06: narrow rail stacks and rebuffered clock leaves
======================================================

1 Result
--------

Run 06 repeats the flow from the floorplan with the two fixes that run 05 called for: rail-to-M9 via stacks four
cuts wide instead of the strap's 1.6 um, and ``repair_clock_nets -max_wire_length 35`` after the tree. Global
routing gained 14% of routing resources, kept no overflow and met setup and hold. The detailed router started
with 39% fewer violations and almost no M3 shorts, but it was still in its second iteration when the session
ended, so there is no routed database or GDS from this run. The figures are compared in the table below.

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
M3 shorts after iteration 0 or 2         13,610 (iteration 2)  643 (iteration 0)
=======================================  ====================  ====================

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

Iteration 1 had reached 16,726 at 30%. An iteration takes about 18 minutes on 8 threads at 28 GB, so the route
needs more time than the session had left. It restarts from ``build/flow/5_grt.odb``.

3 Not checked
-------------

No routed database exists, so the whole sign-off run, the GDS, IR drop, DRC and LVS, the hand-off views and the
scan flush on the final netlist were not run. The clock-pin slew figure is from the tree's own placement-parasitic
estimate at TT, not from extracted parasitics.
