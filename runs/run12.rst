Run 12: the whole block from an empty build folder
===================================================

1 Build
-------

Run 12 is ``make signoff`` at commit fc1ad93 in a fresh clone with an empty build folder, on eight threads. Every
stage was built anew. The table below gives the time at which each stage's database was written (UTC, 26 December,
make started at 10:22).

==========================  ======
Stage                       Done
==========================  ======
Synthesis                   10:24
Floorplan and scan swap     10:25
Global placement            10:35
Detailed placement, stitch  10:38
Clock tree and repair       10:53
Global route                10:57
Detailed route              12:18
Hold and trim stage         12:21
Final database, GDS         12:24
Sign-off run                13:04
Own checks                  13:07
==========================  ======

2 Sign-off of the frozen block
------------------------------

The whole sign-off run ended in SIGNOFF FAIL: 28 checks passed and one failed, ``slack``, on hold at FF. The record
check was judged against runs/signoff.csv and passed (18 of 18), and every own check passed. The table below sets
run 12 against run 11, which had reused run 09's routed database.

=======================================  ====================  ====================
Figure                                   Run 11                Run 12
=======================================  ====================  ====================
Setup WNS at SS, sign-off                +43.9 ps              +51.1 ps
Hold at SS / FF, sign-off                +13.1 / +0.6 ps       +9.5 / -1.1 ps
Clock balance, worst gate at SS          +24.3 ps              +23.2 ps
Port-register skew at SS                 45.2 ps               45.6 ps
Power on the workload at TT, sign-off    94.6 mW               94.6 mW
Static drop, worst rail                  0.56 %                0.56 %
Signal wire length                       490,807 um            490,725 um
Standard cells placed                    73,648                73,648
=======================================  ====================  ====================

The stages up to global route repeat run 09's (runs/run10.rst), but the detailed route did not, so the wires, and
with them the slacks, moved by a few ps.

3 Hold miss and its fix
-----------------------

The failing path runs from ``scan_in[11]`` through one hold buffer, already RVT, into the SI pin of
``u_inv/u_format/low_re[7]``, whose leaf clocks it 37 ps after the port budgets' reference register at FF. The
flow's hold stage had read this path at +3.2 ps, over its 3 ps margin, so it left it alone. That stage read the
constraints before the parasitics, and ``at_mean_arrival`` picks the reference register from the timing at that
moment, so the stage timed the port paths from another register than the sign-off, which reads the parasitics
first.

Commit ac11578 changes the stage (flow/eco.tcl) in three ways. The constraints are read after the parasitics, a
second session reads them again once the trim has moved the mean clock arrival, and a short hold path whose data
cells are all RVT gets a slower capture flop. On run 12's routed database the stage then read the path at -0.2 ps
and repaired it with an RVT capture flop, to +2.7 ps at FF by its own extraction.

4 Sign-off after the fix
------------------------

The sign-off continued at commit a3c62c5 (``make signoff``) in a second clone whose build folder was a copy of run
12's, with the hold stage's output taken out. Make kept the stages up to the routed database, whose inputs had not
changed, and built the hold stage, the final database, the GDS and everything after them. The hold stage printed::

    after eco: 20 chain buffers faster, 4 cells slower; hold 13.9 ps at SS, 2.5 ps at FF; setup 51.1 ps at SS; 0 endpoints below zero hold
    after hold step: 0 cells to a slower Vt; hold 12.7 ps at SS, 2.7 ps at FF; setup 51.1 ps at SS; 0 endpoints below zero hold

That clone had been made in another folder and moved before the run, and the copied ``klayout.lyt`` names the
LEFs relative to the build folder, so the first GDS lost the technology LEF's vias (with warnings only). The
whole sign-off run in ``make signoff`` therefore failed lvs and drc on the GDS (27 passed), and its every other
check passed, slack included. The GDS was streamed again in place, and the frozen configuration's whole sign-off
run was repeated alone (``signoff run signoff/albion_ota.toml --out build/signoff/frozen_rerun``). It ended in
SIGNOFF PASS, 29 passed, with the lock compared and the record check judged. Commit 8a61eac makes the flow and
the ECO write the technology file again when the build folder moves.

The table below gives the frozen block's figures from that run, and the own checks of ``make signoff``, which
read the first run's parasitics (the same extraction, since only the GDS differed).

=======================================  ====================
Figure                                   Run 12 after the fix
=======================================  ====================
Sign-off verdict                         SIGNOFF PASS, 29 passed
Setup WNS at SS                          +51.1 ps
Hold at SS / TT / FF                     +9.5 / +10.2 / +1.6 ps
Port-register skew at SS                 45.6 ps
Clock-pin slew at TT                     37.7 ps
Power on the workload at TT              94.6 mW
Static drop, worst rail                  0.56 %
Signal wire length                       490,725 um
Standard cells placed                    73,648
Clock balance, worst gate at SS / FF     +23.2 / +17.9 ps
Path skew, paths under 150 ps of slack   141, worst +28.9 ps
SLVT share                               20.12 %
Scan flush                               16 chains, passed
=======================================  ====================

The worst setup path at SS runs in the inversion lane, from ``operand_1[3]`` to ``product_1_low[34]``
(+51.1 ps), and the worst hold path at FF is the repaired one from ``scan_in[11]`` (+1.6 ps). Every path class
keeps more than the plan's 40 ps for the kit update at SS (inversion lane +51.1 ps, inversion control +106.0 ps,
pilot accumulation +131.0 ps, link ports +131.6 ps, coefficient read +296.2 ps).

``make signoff`` then ran the ECO and the whole run of the ECO configuration, which ended in SIGNOFF PASS with 30
checks passed, and the ECO's own checks, which all passed (runs/eco_run12.rst). The target itself ended with an
error, since it still read the verdict of the first frozen run. Its own checks read that run's parasitics, which
the GDS does not affect.

The latency of each sink group is listed below, from the clock-balance reports of ``make signoff``
(``checks/clock_balance.py`` on the sign-off parasitics, late arrivals in ps), for the frozen block at SS and FF
and for the ECO'd block at SS.

Frozen block at SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  389.6  435.6  521.4    +0.0
flops behind clock gates  clk_main   3507  419.1  449.1  516.6   +13.4
macro clock pins          clk_main     13  326.9  353.7  389.6   -81.9
port registers            clk_main    120  389.6  424.9  453.8   -10.7
ungated flops             clk_reg      82   73.2   75.9   77.4    +0.0
port registers            clk_reg      40   75.4   76.4   77.4    +0.5
========================  ========  =====  =====  =====  =====  ======

Frozen block at FF:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  231.6  261.0  312.5    +0.0
flops behind clock gates  clk_main   3507  244.3  265.7  302.0    +4.7
macro clock pins          clk_main     13  200.6  212.6  234.2   -48.4
port registers            clk_main    120  231.6  254.6  273.8    -6.4
ungated flops             clk_reg      82   41.7   44.6   46.1    +0.0
port registers            clk_reg      40   43.9   45.1   46.0    +0.5
========================  ========  =====  =====  =====  =====  ======

ECO'd block at SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  396.3  442.3  529.5    +0.0
flops behind clock gates  clk_main   3507  428.0  457.1  529.2   +14.8
macro clock pins          clk_main     13  333.2  359.7  396.0   -82.5
port registers            clk_main    120  396.3  431.6  460.0   -10.6
ungated flops             clk_reg      82   73.9   76.7   78.1    +0.0
port registers            clk_reg      40   76.1   77.1   78.1    +0.5
========================  ========  =====  =====  =====  =====  ======

5 Not done
----------

- Run 12's ECO was stopped in its detailed route when the hold miss had been found, since its input was to change.
- No single run has yet gone from an empty build folder to the sign-off of both configurations: run 12 was built
  from empty at fc1ad93, and its sign-off at a3c62c5 reused its routed database and repeated the frozen sign-off
  after the GDS was streamed again.
