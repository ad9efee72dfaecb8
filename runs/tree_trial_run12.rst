Tree trial: levelling the ungated leaves
=========================================

The trial asked whether the tree stage should level the leaves of the ungated ``clk_main`` tree, as it levels the
clock gates. It ran on a copy of run 11's build folder from the scanned placement to global route, with a changed
flow/cts.tcl that was not committed. It was not adopted, for the reasons in section 3.

1 Cause
-------

The tree builder balances the tree before ``repair_clock_nets -max_wire_length 35`` adds its repeaters (142 on
run 11, on 97 long wires). The ungated leaves therefore lie from 14 to 20 stages below ``clk_main``, and at the tree
stage (placement parasitics, SS) their flops' means spread from 44 ps before to 109 ps after the ungated mean. The
table below counts run 11's ungated leaves by depth.

=====  ======  ===============  ==============
Depth  Leaves  Mean offset, ps  Range, ps
=====  ======  ===============  ==============
14          1            -43.5  -43.5
15        294            -13.2  -35.4 to -3.2
16        197             +5.4  -8.3 to +17.1
17         32            +24.7  +7.9 to +41.5
18         21            +46.3  +41.7 to +53.7
19         12            +70.1  +64.5 to +77.8
20          3           +108.3  +107.3 to +109.1
=====  ======  ===============  ==============

2 Change tried
--------------

- The long-wire repeaters that drive no flop on the ungated tree or above the gates were taken out again (56 of
  142). Those on gated branches and on leaves stayed: with none of them, 199 clock pins of the pilot accumulator
  reached 110 ps of slew at TT, against the 60 ps limit.
- A leaf whose flops came more than 12 ps late was hung on the upper tree net whose estimate came nearest the
  mean, one new leaf per net and round. Every leaf more than 8 ps off the mean then got up to three BUFx2 delay
  buffers of one Vt ahead of its driver. Ten rounds were run, hanging in the first five.

The tree builder's own ``-distance_between_buffers 35`` and ``-balance_levels`` options were tried first and left
the spread as it was.

3 Result
--------

The table below compares the trial with run 11 at the tree stage and at global route, with the flow's own
estimates.

===========================================  ==========  ==========
Figure                                       Run 11      Trial
===========================================  ==========  ==========
Ungated leaves, worst offset from the mean   102.9 ps    13.1 ps
Leaf hangings, delay buffers                 0, 0        136, 352
Clock gates, worst offset after levelling    14.3 ps     32.2 ps
Hold buffers                                 1,626       2,213
Clock-pin slew at TT, worst                  40.2 ps     40.3 ps
Setup at SS, global route before repair      -12.8 ps    -4.9 ps
Setup at SS, global route after repair       +30.1 ps    +14.3 ps
===========================================  ==========  ==========

The leaves came level, but the trial took 587 more hold buffers and 16 ps of setup after the global route's
repair, and the gates' levelling lost its balance. The skew that near-critical paths pay was already within the
30 ps bound on run 11 once both clock pins are read at one derating (28.2 ps after the ECO, runs/run12.rst), so
the trial had nothing to gain there. The change was not committed, and the flow builds the tree as before.
