Run 11: the chain trim lengthens the hold paths that hold it back
===================================================================

1 Result
--------

Run 11 is run 10 (runs/run10.rst) with one change to the flow's last stage before the final database
(``flow/eco.tcl``, commit 8b615ca): where a faster Vt on a clock gate's delay chain leaves a hold path launched by
the gate's flops below 3 ps at FF, that path first gets slower Vt cells, its capture flop first and then its data
cells from the end back, and the chain swap is taken back only if the path cannot be brought back so.

It was built by ``make signoff`` at commit 83cc37c in a fresh clone whose build folder held a copy of run 10's
stages up to the routed database. Make redid the hold stage, the final database and the GDS, and kept the stages
before them, whose inputs had not changed (the stage digests name their files relative to the project root since
commit 39f0462, so a copied build folder is reused). The whole sign-off run ended in SIGNOFF PASS with the record
check judged, and every own check passed, the clock balance included (section 3).

=======================================  ====================  ====================
Figure                                   Run 10                Run 11
=======================================  ====================  ====================
Chain buffers, RVT / LVT / SLVT          40 / 7 / 12           38 / 8 / 13
Cells swapped to a slower Vt for hold    1                     2
Gates over 30 ps after the ungated       1, +37.6 ps           0; worst +24.3 ps
mean at SS
Channel 3's capture gate at SS / FF      +37.6 / +13.0 ps      +19.6 / +7.3 ps
Worst gate at FF                         +17.5 ps              +17.5 ps
Setup WNS at SS, sign-off                +43.9 ps              +43.9 ps
Hold at SS / FF, sign-off                +12.3 / +0.2 ps       +13.1 / +0.6 ps
Port-register skew at SS                 45.4 ps               45.2 ps
Power on the workload at TT, sign-off    94.6 mW               94.6 mW
Static drop VDD / VSS, sign-off          0.40 / 0.56 %         0.40 / 0.56 %
Signal wire length                       490,807 um            490,807 um
Standard cells / taps placed             73,648 / 7,047        73,648 / 7,047
=======================================  ====================  ====================

2 Trim
------

The stage printed::

    before eco: hold 3.8 ps at SS, -6.9 ps at FF; setup 43.9 ps at SS
    eco pass 0: 34 chain buffers to a faster Vt; hold 22.2 ps at SS, 3.5 ps at FF; setup 43.9 ps at SS
    eco pass 0: 0 cells to a slower Vt; hold 22.2 ps at SS, 3.5 ps at FF; setup 43.9 ps at SS
    eco pass 1: 0 chain buffers to a faster Vt; hold 22.2 ps at SS, 3.5 ps at FF; setup 43.9 ps at SS
    after eco: 21 chain buffers faster, 2 cells slower; hold 22.2 ps at SS, 3.5 ps at FF; setup 43.9 ps at SS;
    0 endpoints below zero hold

(The flow's hold figures leave ``scan_en`` free, so shift paths count at every corner.) The two flops of the
scan-shift path that held channel 3's capture gate back in run 10, ``u_coef_store/coef_row3[16]`` (launch) and
``u_coef_store/write_data_q[66]`` (capture), went from LVT to RVT. That path, QN straight into SI, then had room
for two of the gate's three chain buffers to go faster (LVT and SLVT), and its hold slack at FF stands at +3.5 ps
with scan_en free. The trim took 34 swaps on 21 buffers of 12 gates.

3 Clock balance
---------------

The latency of each sink group at SS and FF on the sign-off parasitics, from ``checks/clock_balance.py``, is
listed below (ps).

At SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  389.8  435.2  520.8    +0.0
flops behind clock gates  clk_main   3507  420.5  449.2  519.0   +14.1
macro clock pins          clk_main     13  327.5  353.9  389.7   -81.3
port registers            clk_main    120  389.8  424.6  453.2   -10.6
ungated flops             clk_reg      82   72.4   75.3   76.8    +0.0
port registers            clk_reg      40   74.7   75.8   76.7    +0.5
========================  ========  =====  =====  =====  =====  ======

At FF:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  231.6  260.7  312.0    +0.0
flops behind clock gates  clk_main   3507  245.0  265.6  303.0    +4.9
macro clock pins          clk_main     13  200.8  212.6  234.1   -48.1
port registers            clk_main    120  231.6  254.4  273.4    -6.3
ungated flops             clk_reg      82   40.9   44.0   45.5    +0.0
port registers            clk_reg      40   43.2   44.5   45.5    +0.6
========================  ========  =====  =====  =====  =====  ======

The own check printed, at SS and, as a report, at FF::

    clock balance: PASS worst gate u_pilot_acc/u_total_gate/u_icg +24.3 ps from the ungated mean of clk_main,
    0 of 50 gates outside 30 ps at SS
    clock balance: PASS worst gate u_inv/g_entry[8].u_entry_gate/u_icg +17.5 ps from the ungated mean of clk_main,
    0 of 50 gates outside 30 ps at FF

The four gates from +22.6 to +24.3 ps at SS (pilot total, pilot hold, working register file, pilot word 3) have
no delay chain, so the trim does not touch them; the gates with chains lie within 19.7 ps. The macro clock pins
keep their advance of 81.3 ps at SS and 48.1 ps at FF ahead of the ungated flops' mean (plan, section 10.3).

4 Sign-off and path classes
---------------------------

``make signoff`` ran ``signoff run signoff/albion_ota.toml -j 8`` whole on run 11, without ``--record``, so the
record check compared its figures with runs/signoff.csv, which held run 08's. It ended in::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which lies outside the project's working copy; ``signoff
lock`` passes in the working copy. Every own check passed (runs/own_checks.txt). The worst slack of each path class
is listed below (ps), setup at SS and hold at FF, from ``checks/path_classes.py`` on the sign-off parasitics.

=========================  ==========  ========
Class                      Setup, SS   Hold, FF
=========================  ==========  ========
coefficient read           +294.9      +13.0
apply multiplier pipeline  +627.1      +11.5
inversion lane             +43.9       +13.5
inversion control          +114.9      +14.0
pilot accumulation         +135.3      +6.2
link ports                 +135.1      +15.4
clock-domain crossings     +463.5      no path
all paths                  +43.9       +0.6
=========================  ==========  ========

The worst setup path is run 09's, from ``u_inv/g_lane[0].u_lane/operand_2[13]`` to ``product_2_high[35]``
(runs/worst_paths_run09.rst), and the worst hold path at FF runs from ``scan_in[11]`` to the SI pin of
``u_inv/u_format/low_re[7]``.

5 Not done
----------

- The worst setup path was said to pay 69 ps of skew between two leaves of the ungated tree. That figure set the
  launch clock's late arrival against the capture clock's early arrival; at one derating the two leaves differ by
  15.5 ps after the ECO (runs/worst_paths_eco_run11.rst, corrected), and ``make path-skew`` later found every
  path under 150 ps of slack within 28.2 ps (runs/run12.rst). A count of the 553 leaf buffers of the ungated tree on run 11's database,
  with the flow's extraction at SS, puts 317 of them within 20 ps before their mean (435.3 ps) 181 within 20 ps
  after it, 13 from 20 to 30 ps after it and 42 from 30 to 90 ps after it, the latest at 520.4 ps. A faster Vt moves
  a leaf buffer by a few ps, so that tail needs the tree stage itself (a levelling of the ungated leaves, or their
  clustering), which has not been tried.
- runs/signoff.csv held run 08's figures, which run 11's lie within (2 % of each figure, 2 % of the period for a
  slack); run 11's were recorded after the release run (``make record``).
- The clone's build folder was a copy of run 10's, so synthesis to detailed route ran last in run 09's build (runs
  09 and 10). Those stages were built from an empty folder in a third clone at commit 2d0a64f up to global route,
  and its reports were equal to run 09's line for line (runs/run10.rst); its detailed route was not run.
