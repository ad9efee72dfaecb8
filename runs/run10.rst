Run 10: clock-gate chains trimmed by Vt on the routed database
================================================================

1 Result
--------

Run 10 is run 09 with one more step in the flow's last stage before the final database (``flow/eco.tcl``): the
delay chains of late clock gates go to a faster Vt on the routed database, in turns with the Vt swaps on short
hold paths. It ran in the build folder of run 09 (runs/run09.rst) by ``make signoff`` at commit 2d0a64f. Since
only ``flow/eco.tcl`` had changed, make redid the hold stage, the final database and the GDS and kept every stage
up to detailed route, whose inputs were unchanged. The whole sign-off run ended in SIGNOFF PASS with the record
check judged against run 08's recorded figures (section 4).

The stages up to global route were also built from an empty build folder in a second fresh clone at the same
commit (2d0a64f), by ``make`` of the global-route database. Its tree and global-route reports are equal to run
09's line for line, and its netlists differ from run 09's only in the source paths that synthesis writes into
them. That clone's detailed route has not been run.

The figures are compared with run 09 in the table below, from the sign-off command at SS and FF with its own
extraction and from the project's reports on the sign-off parasitics.

=======================================  ====================  ====================
Figure                                   Run 09                Run 10
=======================================  ====================  ====================
Chain buffers, RVT / LVT / SLVT          59 / 0 / 0            40 / 7 / 12
Gates over 30 ps after the ungated       11, worst +42.2 ps    1, +37.6 ps
mean at SS
Worst gate at FF                         +17.5 ps              +17.5 ps
Cells swapped to a slower Vt for hold    1                     1
Setup WNS at SS, sign-off                +43.9 ps              +43.9 ps
Hold at SS / FF, sign-off                +3.8 / +1.0 ps        +12.3 / +0.2 ps
Port-register skew at SS                 46.3 ps               45.4 ps
Power on the workload at TT, sign-off    94.6 mW               94.6 mW
Static drop VDD / VSS, sign-off          0.40 / 0.56 %         0.40 / 0.56 %
Signal wire length                       490,807 um            490,807 um
Standard cells / taps placed             73,648 / 7,047        73,648 / 7,047
=======================================  ====================  ====================

2 Clock-gate trim
-----------------

The tree stage levels each gate on the placed design, with clock wires estimated on M5's RC. On run 09 the
extraction put the ungated flops 50 ps earlier than that estimate, while the delay chains kept their delay, so 12 of
the 16 gates with three or four chain stages lay 29.6 to 42.2 ps late at SS, 11 of them over 30 ps. The flow's own
extraction on the routed database gives the same table as the sign-off command's parasitics, so the trim measures
the gates there.

For each gate with a chain whose flops' mean lies more than 20 ps after the ungated mean at SS, the trim swaps one
chain buffer at a time to the next faster Vt (RVT, then LVT, then SLVT) and keeps the swap unless it leaves setup
at SS below both where it stood and 40 ps, or a hold path launched by the gate's flops below both 3 ps and where
it stood. The hold swaps follow, and a second trim pass goes on from there. In run 10 the first pass made 31 swaps
on 19 buffers of 11 gates, the hold swap changed one flop, and the second pass found nothing more to swap. The
stage's report (``build/flow/reports/5_eco.rpt``) printed::

    before eco: hold 3.8 ps at SS, -6.9 ps at FF; setup 43.9 ps at SS
    eco pass 0: 31 chain buffers to a faster Vt; hold 18.1 ps at SS, -6.9 ps at FF; setup 43.9 ps at SS
    eco hold round 0: 1 short hold paths, 1 cells swapped; hold 22.2 ps at SS, 4.6 ps at FF; setup 43.9 ps at SS
    eco pass 1: 0 chain buffers to a faster Vt; hold 22.2 ps at SS, 4.6 ps at FF; setup 43.9 ps at SS

(The flow's hold figures leave ``scan_en`` free, so shift paths count at every corner; the sign-off modes fix it.)

Channel 3's capture gate stays at +37.6 ps. None of its three chain buffers could be swapped: each swap shortens
the scan-shift hold path from ``u_coef_store/coef_row3[16]``, one of its flops, to ``write_data_q[66]`` on a leaf
of the ungated tree that is clocked 60 ps later at FF. That path runs from QN straight to SI with no cell between,
and its launching flop is already RVT, so no Vt swap can lengthen it (the hold swap of this run is that flop). The
gate needs a delay cell on that scan connection, which is a change to the routing, and the flow's last stage
changes Vt only.

3 Clock balance
---------------

The latency of each sink group at SS and FF on the sign-off parasitics, from ``checks/clock_balance.py``, is
listed below (ps). The offset is each group's mean less the ungated flops' mean of the same clock.

At SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  389.8  435.2  520.8    +0.0
flops behind clock gates  clk_main   3507  420.5  449.8  519.0   +14.6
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
flops behind clock gates  clk_main   3507  245.0  265.8  303.0    +5.1
macro clock pins          clk_main     13  200.8  212.6  234.1   -48.1
port registers            clk_main    120  231.6  254.4  273.4    -6.3
ungated flops             clk_reg      82   40.9   44.0   45.5    +0.0
port registers            clk_reg      40   43.2   44.5   45.5    +0.6
========================  ========  =====  =====  =====  =====  ======

The gates that lay over 29 ps at SS in run 09 (11 of them over 30 ps) are listed below with their offsets before and
after the trim (SS, ps). The own check printed::

    clock balance: FAIL worst gate u_coef_store/g_channel[3].u_capture_gate/u_icg +37.6 ps from the ungated mean
    of clk_main, 1 of 50 gates outside 30 ps at SS

==============================================  ======  ======  ======
Clock gate                                      Stages  Run 09  Run 10
==============================================  ======  ======  ======
u_apply/g_column[3].u_column/u_coef_gate/u_icg  3       +36.9   +19.1
u_coef_store/g_channel[3].u_capture_gate/u_icg  3       +37.6   +37.6
u_inv/g_entry[20].u_entry_gate/u_icg            4       +32.5   +14.2
u_inv/g_entry[21].u_entry_gate/u_icg            4       +36.5   +18.0
u_inv/g_entry[22].u_entry_gate/u_icg            4       +42.2   +18.6
u_inv/g_entry[23].u_entry_gate/u_icg            4       +34.1   +15.4
u_inv/g_entry[24].u_entry_gate/u_icg            4       +32.1   +19.5
u_inv/g_entry[26].u_entry_gate/u_icg            4       +32.3   +19.7
u_inv/g_entry[27].u_entry_gate/u_icg            4       +36.8   +18.1
u_inv/g_entry[28].u_entry_gate/u_icg            4       +34.9   +16.5
u_inv/g_entry[29].u_entry_gate/u_icg            4       +29.6   +17.1
u_inv/g_entry[30].u_entry_gate/u_icg            4       +35.2   +15.7
==============================================  ======  ======  ======

4 Sign-off and path classes
---------------------------

``make signoff`` ran ``signoff run signoff/albion_ota.toml -j 7`` whole on run 10, without ``--record``, so the
record check compared its figures with runs/signoff.csv, which holds run 08's. It ended in::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone. The own checks (runs/own_checks.txt) passed but for the clock
balance. The worst slack of each path class is listed below (ps), setup at SS and hold at FF, from
``checks/path_classes.py`` on the sign-off parasitics.

=========================  ==========  ========
Class                      Setup, SS   Hold, FF
=========================  ==========  ========
coefficient read           +294.9      +13.0
apply multiplier pipeline  +627.1      +11.5
inversion lane             +43.9       +13.5
inversion control          +114.9      +14.0
pilot accumulation         +135.3      +6.2
link ports                 +133.9      +15.0
clock-domain crossings     +462.3      no path
all paths                  +43.9       +0.2
=========================  ==========  ========

The worst hold path at FF runs from ``scan_in[11]`` to the SI pin of ``u_inv/u_format/low_re[7]``, as in run 09.

5 Not done
----------

- Channel 3's capture gate misses the clock balance bound by 7.6 ps (section 2).
- The worst setup path still pays the skew between two leaves of the ungated tree (runs/worst_paths_run09.rst),
  which the trim does not touch.
- runs/signoff.csv held run 08's figures, which run 10's lie within (2 % of each figure, 2 % of the period for a
  slack).
