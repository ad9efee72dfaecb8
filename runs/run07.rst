Run 07: renamed registers, drawn pins and vias, and 20 um clock repeaters
=========================================================================

1 Result
--------

Run 07 is the first run on the RTL of commit f8fd408, in which four registers keep their names through synthesis,
and it carries the fixes that the sign-off run on run 06 called for. Pins are one wire wide, the grid's via
arrays have a cut pitch of 0.114 um and the macro stacks are four cuts wide. The scan chains end on ungated
flops, scan_out joins the port registers of the tree, long clock wires are buffered every 20 um, and setup
repair aims 15 ps above zero after the tree and at global route. The flow ran from synthesis to GDS on commits
3ef5dde (synthesis to placement) and 96ac0cb (scan stitching to GDS). The figures are compared with run 06 in the
table below; the final timing is the flow's own report on its extraction.

=======================================  ====================  ====================
Figure                                   Run 06                Run 07
=======================================  ====================  ====================
Logic cells at synthesis                 67,204                66,746
Placed setup WNS at SS, ideal clocks     +78.3 ps              +63.2 ps
Hold at SS / FF after the tree           +20.5 / +14.4 ps      +19.0 / +12.8 ps
Hold delay cells after the tree          2,057                 1,979
Setup WNS at SS, global route            +7.6 ps               +13.1 ps
Hold at SS / FF, global route            +23.1 / +10.2 ps      +13.7 / +10.3 ps
Overflow at global route                 0                     0
Detailed route, iteration 0              22,239 violations     23,627 violations
Detailed route, last iteration           0 (iteration 6)       0 (iteration 17), 81 minutes
Signal wire length                       490,783 um            491,307 um
Setup WNS at SS, final                   +39.9 ps              +30.2 ps
Hold at SS / FF, final                   +12.9 / -2.0 ps       -8.1 / -1.2 ps
=======================================  ====================  ====================

2 Clock repeaters
-----------------

At 20 um, ``repair_clock_nets`` put chains of BUFx2 and BUFx3 repeaters on the trunk of ``clk_main`` (nine
between the port and the first tree buffer). The skew report's worst pair at SS is 759.4 ps at a coefficient store
flop against 441.1 ps at a macro clock pin, and inside the inversion lane the launching flop of the worst path is
clocked 144 ps after the capturing one::

    u_inv/g_lane[0].u_lane/operand_1[19]  ->  product_1_high[30]     clock network 701.8 ps / 557.5 ps
    slack +30.2 ps at SS

Run 08 goes back to 35 um and moves each repeater that drives only flop clock pins onto its flops, so that the
long wire ahead of it is a trunk net, which the router keeps on M4 to M7.

3 Hold
------

With the ungated branch last, 13 of the 16 chains started on a flop behind a clock gate. Hold fell from +13.7 and
+10.3 ps at global route to -8.1 and -1.2 ps at SS and FF after routing, on six scan inputs into such first
flops::

    scan_in[4] (in)  ->  hold10198 (BUFx2_ASAP7_75t_R)  ->  u_apply/g_column[1].u_column/operand_q[2]/SI
    input external delay 317.0 ps, capture clock 343.2 ps, slack -1.2 ps at FF

The ECO stage swapped three cells to a slower Vt and could not clear these paths, which hold only the port's
buffer. Run 08 splits the ungated branch between both ends of each chain, so that a chain also starts near the
mean arrival.

4 ECO stage trials on run 06
----------------------------

The first ECO stage inserted delay cells and ran the detailed router again on the routed database of run 06. Two
cells were added and four nets lost their wires, but the router routed all 74,961 nets again over the old wires:
2,296,753 violations after iteration 0, then DRT-0206 (peak 36 GB). The stage was rewritten to swap cells to a
slower Vt, which changes only implant layers. On the same database it swapped the launching flop of the one miss
(``u_coef_store/coef_row2[12]`` into the scan input of ``u_regs/u_file/lambda_q[11]``) to RVT, and hold went from
-2.0 to +3.5 ps at FF with setup unchanged at +39.9 ps.

5 Register names
----------------

``signoff run --only rtl`` on the scan-swapped database of this run passed in 193 s, with 7 of 32,342 compare
points resting on random cycles. On run 06 the same check had failed 1,607 registers in 1,592 s.

6 Sign-off checks on run 07
---------------------------

``signoff run`` was run on run 07's database with every layout, logic and timing check (``--only``, configuration
copied with run 07's files, 48 minutes on 6 cores), and again with ``--only drc,lvs`` on a GDS streamed anew from
run 07's DEF. The checks that decide the next run are listed below.

==========  =======  =================================================================================
Check       Verdict  Items
==========  =======  =================================================================================
rtl         PASS     7 of 7, after the register renaming
equiv       PASS     6 of 6
gatesim     PASS     24 of 24
crossings   PASS     6 of 6
ir          PASS     2 of 2, with the 0.114 um cut pitch
drc         FAIL     M4.W.3, M5.W.3, M7.W.2 and V6.S.1-2-3 cleared; new M2.S.6 (333), M3.S.6 (1,901),
                     V1.M2.EN.2 (25,634) and V1.S.3 (12), where the router's patches were lost
routing     FAIL     23,716 M2 and 1,648 M3 minimum-area markers, and corner spacing, for the same reason
lvs         FAIL     on the first GDS, which was run 06's; 6 of 7 on the GDS streamed anew, with 7 M2
                     shapes of the database missing from it
slack       FAIL     hold -8.1 ps at SS, from a pilot macro output into the pilot accumulator
clocks      FAIL     clock-pin slew at TT passed; port skew 72.8 ps on 41 of 153 port registers
==========  =======  =================================================================================

The first whole check found the GDS stale, because the GDS rule depended on the DEF through a rule without a
recipe. The patches were lost because the ECO stage wrote its database after extracting it. Both are fixed for
run 08 (commit of the two-step ECO stage).
