Run 08: scan ends on ungated flops, leaf repeaters on their flops, two-step ECO
==============================================================================

1 Result
--------

Run 08 starts from run 07's placed database (same RTL, synthesis, floorplan and placement) and repeats the
stages from scan stitching on. Each chain starts and ends on flops of the ungated branch, clock wires are buffered
every 35 um again, and each repeater that drives only flop clock pins is moved onto its flops (66 of them). The
ECO stage plans its Vt swaps on an extracted copy and applies them to the routed database as written, and the
GDS is streamed from the new database. The stages from stitching to global route ran on commit b54b909; the
detailed route was run again after the first attempt was killed, and the ECO, final and GDS stages ran on
commit 272db6e. The figures are compared with run 07 in the table below.

=======================================  ====================  ====================
Figure                                   Run 07                Run 08
=======================================  ====================  ====================
Macro clock ahead of the flops at SS     30 to 118 ps          57 to 82 ps
Hold delay cells after the tree          1,979                 1,587
Hold at SS / FF after the tree           +19.0 / +12.8 ps      +17.3 / +10.9 ps
Clock-pin slew at TT, estimate on M3     43.8 ps               44.2 ps
Setup WNS at SS, global route            +13.1 ps              +13.4 ps
Hold at SS / FF, global route            +13.7 / +10.3 ps      +11.9 / +13.0 ps
Overflow at global route                 0                     0
Detailed route, iteration 0              23,627 violations     23,533 violations
Detailed route, last iteration           0 (iteration 17)      0 (iteration 8), 59 minutes, 30.7 GB
Signal wire length                       491,307 um            488,960 um
Hold at SS / FF before the ECO           -8.1 / -1.2 ps        -5.3 / +1.4 ps
Cells swapped by the ECO                 3 (not applied)       2
Setup WNS at SS, final                   +30.2 ps              +26.7 ps
Hold at SS / FF, final                   -8.1 / -1.2 ps        +4.4 / +6.5 ps
Instances in the routed database         81,849                80,048
=======================================  ====================  ====================

The ECO stage swapped the launching flop ``u_coef_store/coef_row0[3]`` and the repeater ``wire6482`` on the
``scan_in[13]`` input to RVT::

    Before the ECO: hold -5.3 ps at SS, 1.4 ps at FF; setup 26.7 ps at SS
    After the ECO: hold 4.4 ps at SS, 6.5 ps at FF; setup 26.7 ps at SS

2 Detailed route killed
-----------------------

The first detailed route of this run was killed by the kernel's out-of-memory handler about 15 minutes in,
while a sign-off check of run 07 and a trial of the ECO stage ran beside it. It was started again alone from the
global-route database and finished with no violation.

3 Setup margin
--------------

The worst setup path at SS, +26.7 ps, runs from the inversion engine's state register into its register file
(``u_inv/state[2]`` to ``u_inv/g_entry[31].entry_q[18]``, 13 logic levels), and the next four paths are within
3.4 ps of it. Run 07's worst path, in the inversion lane's first multiplier stage, is no longer among the five
worst. The specification keeps 40 ps on the multiplier paths, the coefficient paths and the long wires for the
kit update (doc/plan.rst, section 12). The block as a whole has 13 ps less than that, and the margin of the
multiplier paths alone was not reported in this run.

4 Own checks
------------

``make signoff`` ran the project's own checks on this database. Each passed, as listed below.

====================  =======  ==================================================
Check                 Verdict  Figure
====================  =======  ==================================================
Four-state check      PASS     1,716 clk_main edges, no unknown control output
Scan flush            PASS     16 chains flush over 731 shift cycles
SLVT share            PASS     20.33% of 72,988 cells (limit 32%)
Utilization           PASS     53.05% over the L core (target 53.0 +/- 0.5)
Floorplan and scan    PASS     every target, 16 chains from scan_in to scan_out
====================  =======  ==================================================
