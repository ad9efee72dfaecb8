Run 09: clock gates levelled, clk_main below the core's centre, rebuilt from an empty build folder
===============================================================================================

1 Result
--------

Run 09 is the first run built from an empty build folder in a fresh clone, by ``make signoff``. It started at
commit 25b3c82 and ran synthesis, floorplan, placement, the tree and global route there. The first tree left 16
register-file gates 28 to 34 ps late (section 3), so the run was stopped in detailed route, the fix was committed
(42f552b), and ``make signoff`` was started again in the same folder. Only the stages from the tree on were redone,
since the earlier stages' inputs had not changed. The changes against run 08 are:

- The outline is set as constants (plan, section 9.1), so the die is run 08's, 298.674 by 200.544 um.
- ``clk_main`` enters on the south edge at x = 151.3 um, below the tree's root, not at x = 73.5 um.
- The clock gates are levelled with the ungated flops by delay chains after the tree (plan, section 10.1).
- Each macro clock buffer stands midway between a VDD and a VSS strap.
- Setup repair aims 40 ps above zero after the tree and 30 ps at global route, in place of 15 ps.
- North and south pins keep 0.5 um from either edge of an M9 strap.

The figures are compared with run 08 in the table below. Timing is from the sign-off command at SS and FF with
its own extraction, where it is marked so, and from the flow's reports otherwise.

=======================================  ====================  ====================
Figure                                   Run 08                Run 09
=======================================  ====================  ====================
Trunk, pin to first tree buffer          6 repeaters, 157 ps   3 repeaters, 104 ps
Clock gates off the ungated mean, tree   not levelled          14.3 ps worst
Delay stages at the gates                0                     59
Macro clock ahead of the flops at SS     57 to 82 ps           58 to 103 ps
Hold delay cells                         1,587                 1,627
Setup WNS at SS, global route            +13.4 ps              +30.1 ps
Overflow at global route                 0                     0
Detailed route, iteration 0              23,533 violations     23,407 violations
Detailed route, last iteration           0 (iteration 8)       0 (iteration 49), 84 minutes, 30.7 GB
Signal wire length                       488,960 um            490,807 um
Cells swapped by the hold ECO            2                     1
Setup WNS at SS, sign-off                +26.7 ps              +43.9 ps
Hold at FF, sign-off                     +6.5 ps               +1.0 ps
Static drop VDD / VSS, sign-off          0.73 / 1.47 %         0.40 / 0.56 %
Power on the workload at TT, sign-off    94.5 mW               94.6 mW
Standard cells / taps placed             72,988 / 7,060        73,648 / 7,047
=======================================  ====================  ====================

The whole sign-off run ended in SIGNOFF PASS with the record check judged (runs/signoff_run09.rst). The own checks
passed but for the clock balance (section 3).

2 Clock tree
------------

The trunk is now three repeaters long. The sign-off timing report shows the first tree buffer at 104 ps at SS
(run 08: 157 ps after six repeaters)::

     1    2.8272    0.0268    0.0116    0.0116 ^ clk_main (in)
     1    3.4746    0.0176    0.0227    0.0343 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
     1    5.1938    0.0191    0.0225    0.0567 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
     2    5.7215    0.0115    0.0205    0.0773 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
     1    1.4541    0.0108    0.0267    0.1040 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)

The levelling moved 23 late gates one level up and gave 59 delay buffers to the early ones, as the tree stage
printed it::

    clock gates start    worst  89.0 ps from the ungated mean
    clock gates raised  23, worst  89.0 ps from the ungated mean
    clock gates final     2 chains changed, worst  14.3 ps from the ungated mean

3 Clock balance
---------------

The latency of each sink group was read by ``make clock-balance`` with the sign-off parasitics of the run. At SS
it is listed below, in ps, with each group's offset from the ungated flops' mean.

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  389.8  435.2  520.8    +0.0
flops behind clock gates  clk_main   3507  420.5  452.8  519.0   +17.6
macro clock pins          clk_main     13  327.5  353.9  389.7   -81.3
port registers            clk_main    120  389.8  424.6  453.2   -10.6
ungated flops             clk_reg      82   72.4   75.3   76.8    +0.0
port registers            clk_reg      40   74.7   75.8   76.7    +0.5
========================  ========  =====  =====  =====  =====  ======

At FF the same groups arrive as listed below, and every gate lies within the bound (worst +17.5 ps).

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  231.6  260.7  312.0    +0.0
flops behind clock gates  clk_main   3507  245.0  266.7  303.0    +6.1
macro clock pins          clk_main     13  200.8  212.6  234.1   -48.1
port registers            clk_main    120  231.6  254.4  273.4    -6.3
ungated flops             clk_reg      82   40.9   44.0   45.5    +0.0
port registers            clk_reg      40   43.2   44.5   45.5    +0.6
========================  ========  =====  =====  =====  =====  ======

The macro clock pins lead the flops' mean by 81.3 ps at SS and 48.1 ps at FF, the advance that the plan keeps
for hold at the macro inputs (section 10.3).

The check fails the plan's bound of 30 ps. 11 of the 50 gates lie 29.6 to 42.2 ps late at SS, and every one of
them has three or four delay stages. The 34 gates with no chain or one stage lie within 24.3 ps. The levelling
runs on the placed design with clock wires estimated on M5, and after routing the ungated flops arrived 50 ps
earlier than estimated (435 ps against 485 ps) while the chains kept their delay::

    clock balance: FAIL worst gate u_inv/g_entry[22].u_entry_gate/u_icg +42.2 ps from the ungated mean of
    clk_main, 11 of 50 gates outside 30 ps at SS

The per-gate table is written to ``build/flow/reports/clock_balance_SS.rst``. The miss stands in signoff/pending.

A trim of the chains by Vt on the routed database was tried on a copy of run 09's routed database, in the plan
session of the hold ECO stage, and is not in the flow. It swapped a late gate's chain buffers from RVT to LVT
and SLVT one at a time until the gate's flops came within 20 ps of the ungated mean, and took a swap back where
the hold paths that the gate's flops launch fell below their start at FF. It brought 49 of the 50 gates within
20 ps with 19 swaps and kept hold at +4.6 ps at FF. The capture gate of coefficient channel 3 stayed at +37.6 ps:
its flop ``u_coef_store/coef_row3[16]`` launches the block's worst hold path at FF (-6.9 ps before the hold ECO),
which only an inserted delay cell could lengthen further. Since the trim changes the frozen database that the
kit-update ECO starts from, it was left for the next full run. Levelling against a tree estimate calibrated to
the extraction would remove the cause instead.

The worst setup path at SS (runs/worst_paths_run09.rst) lies inside the inversion lane, between two ungated flops
clocked at 440 ps and 371 ps, so it pays 69 ps of skew from the ungated tree's own leaves, more than the 30 ps
bound. Nothing in this run balances the leaves of the ungated tree beyond what the tree builder does.

4 Setup by path class
---------------------

``make path-classes`` gave the worst setup slack of each class at SS, with the sign-off parasitics, as listed
below. Every class keeps the 40 ps that the plan holds for the kit update.

=========================  ========  ========  ====================================================
Class                      Run 08    Run 09    Worst end point in run 09
=========================  ========  ========  ====================================================
coefficient read           +193.7    +294.9    ``u_apply/g_column[2].u_column/u_mult_qi/row_q[43]``
apply multiplier pipeline  +598.9    +627.1    ``u_apply/g_column[2].u_column/u_mult_qi/sum_q[14]``
inversion lane             +46.9     +43.9     ``u_inv/g_lane[0].u_lane/product_2_high[35]``
inversion control          +26.7     +114.9    ``u_inv/g_entry[12].entry_q[20]``
pilot accumulation         +84.9     +135.3    ``u_pilot_acc/hold_q[3][9]``
link ports                 +153.4    +133.9    ``u_apply/u_output/ifft_data[6]``
clock-domain crossings     +444.4    +462.2    ``u_regs/u_reg_mainrst_sync/meta``
=========================  ========  ========  ====================================================

The coefficient read has three legs in run 09: macros to capture registers +847.2 ps, capture registers to column
operands +859.6 ps, and column operands to the multipliers +294.9 ps. Apply column 3 sits at the foot of the
notch (plan, section 9.3), and its read from channel 3 keeps the same margin as the other columns.

5 Static drop
-------------

In run 08 the worst drop on each rail lay at a macro clock buffer at the end of a channel row, 8.6 um along the
M2 rail from the nearest stack of VSS, and VSS dropped twice as much as VDD although both nets have the same
straps and stacks. With each macro buffer midway between the two straps, the drop fell as listed below
(sign-off ir check).

=====  ====================  ====================
Rail   Run 08                Run 09
=====  ====================  ====================
VDD    5.07 mV, 0.73 %       2.81 mV, 0.40 %
VSS    10.32 mV, 1.47 %      3.89 mV, 0.56 %
=====  ====================  ====================

The average drop is 0.24 mV on VDD and 0.27 mV on VSS in both runs, so the grid itself is balanced.

6 Not done
----------

- The clock balance bound is missed (section 3).
- The drc check judged 126 of the die's 630 windows, its own sample.
- Runtimes on eight threads, from the logs' times: synthesis 2 minutes, floorplan and placement 11, tree 12,
  global route 3, detailed route 85, hold ECO, final and GDS 4. The whole sign-off run took 32 minutes.
