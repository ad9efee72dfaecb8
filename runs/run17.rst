Run 17: the 3:2 die routed, and the sign-off of the frozen block
================================================================

1 Build
-------

Run 17 is ``make gds FLOW_THREADS=14`` at commit e84b1bc in the clone of runs 14 to 16. It reused their synthesis
of the fixed coefficient store (commit 0e0e33c, 66,749 logic cells) and redid every stage from the floorplan, on
fourteen threads. It is the first run whose notch M4 pins are 0.254 um deep. The table below gives the time at
which each stage's database was written (UTC, 27 December). A trial detailed route of run 16's database shared the
machine on eight threads until 12:31, and the placement ran beside it.

==========================  ======
Stage                       Done
==========================  ======
Floorplan and scan swap     12:07
Global placement            12:23
Detailed placement, stitch  12:26
Clock tree and repair       12:50
Global route                12:55
Detailed route              13:56
Hold and trim stage, GDS    14:05
==========================  ======

The floorplan printed::

    floorplan: die 299.592 x 199.728 um, notch 74.898 x 80.118 um, core 295.272 x 195.408 um
    floorplan: cells 9285.7 um2, macros 18258.2 um2, core 51697.8 um2, utilization 53.28%

Global routing left no overflow and 631,786 um of wire, with setup at +28.9 ps at SS and hold at +20.6 ps at SS
and +10.0 ps at FF on placement parasitics.

2 The notch's pins
------------------

Before run 17, run 16's global-route database was routed again with its 18 notch M4 pins widened to 0.254 um
and the router stopped after its first iteration. The connectivity check that had stopped runs 14 to 16 passed,
and the iteration ended with 23,812 violations of the kind that later iterations clear, against 22,908 in run 17.
In run 17 the first iteration passed the same check, and the router printed no DRT-0421 warning (a pin with no
point on the routing grid). The router's 70 DRT-0422 warnings (no track through a pin's centre) remain, as in runs
09 to 13, since every vertical-edge pin is 4 or 8 nm off its track's centre.

3 Detailed route and final database
-----------------------------------

The detailed router ran six optimization and 20 stubborn-tile iterations and ended with no violation and
497,979 um of signal wire, in 60 minutes on fourteen threads. The hold and trim stage on the routed database then
reported::

    before eco: hold -5.4 ps at SS, -5.6 ps at FF; setup 56.2 ps at SS
    after eco: 15 chain buffers faster, 7 cells slower; hold 1.9 ps at SS, -3.4 ps at FF; setup 56.2 ps at SS; 2 endpoints below zero hold
    after hold step: 0 cells to a slower Vt; hold 1.0 ps at SS, -3.9 ps at FF; setup 56.2 ps at SS; 2 endpoints below zero hold

Its two misses are scan inputs that meet the first flop's SI with nothing between, so no Vt swap can lengthen
them::

    Startpoint: scan_in[12] (input port clocked by clk_main)
    Endpoint: u_pilot_acc/in_data[24]$_DFF_P_
      15.8  248.8 v scan_in[12] (in)
       0.0  248.8 v u_pilot_acc/in_data[24]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
      -3.9   slack (VIOLATED)

4 Sign-off of the frozen block
------------------------------

The whole run of signoff/albion_ota.toml with ``--record`` (``make record FLOW_THREADS=14``) ran on run 17's final
database at commit e84b1bc, with the limits copied afresh (planned cells 50,000). It ended in SIGNOFF FAIL, 24
checks passed and four failed. Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote
its 16 figures to runs/signoff.csv without comparing them; that file is not committed from this run.

The four failed checks are all on the layout. Every check of the function, the netlist, the crossings and the
constraints passed, and so did placement, routing, LVS, the grid, power and drop::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[11], scan_in[12], scan_in[15], scan_in[9]
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.003674 ns (at least 0), scan_in[12] to u_pilot_acc/in_data[24]$_DFF_P_/SI; 2 of 22012 endpoints miss, by 0.004937 ns in all
            fail hold/shift/FF: -0.003674 ns (at least 0), scan_in[12] to u_pilot_acc/in_data[24]$_DFF_P_/SI; 2 of 22014 endpoints miss, by 0.004937 ns in all
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_main: 0.063006 ns (at most 0.058129), u_apply/in_data_q[19]$_DFFE_PP_/CLK at 0.3583, mean 0.4213; 1 of 152 port registers over

    FAIL  drc          3 of 4 items passed
            fail rule/V6.S.1-2-3: 9 of 'Min. spacing between V6 : 45nm' at (0.14, 91.82) in albion_ota, (0.14, 93.74) in albion_ota, (0.14, 99.50) in albion_ota and 6 more

The first two have one cause. The placer's ``buffer_ports`` finds no load on a scan input, because the chains are
stitched after placement, so a scan input has a cell in front of its first flop only where hold or wire repair
put one. Twelve of the sixteen got a hold or wire buffer in run 17, and ``scan_in[9]``, ``[11]``, ``[12]`` and
``[15]`` none. In run 13 the same path from ``scan_in[11]`` was the worst hold path of the block at +3.4 ps.
Commit b1a346c makes the stitch put a BUFx2 at the pin of every scan input that has no buffer (tried on run 17's
placed database: all 16 buffered, the chains unchanged) and is not laid out yet. The floorplan check now follows
a chain's start through buffers to its port. It passes that trial database and run 17's own, and it fails a copy
of the trial database with one buffer's input disconnected (15 chains start at scan_in).

The third is one target input register, ``u_apply/in_data_q[19]``, clocked 63.0 ps before the mean arrival of
the 152 port registers at SS, 4.9 ps over the 58.1 ps allowed. The tree stage had estimated the worst port
register at 29.2 ps from the mean. It is not mended yet.

The drc markers stand at nine of the west edge's M6 pins, which the phase of commit d992e73 put 8 nm off their
tracks, in the 120 of the die's 600 windows that the check sampled. Runs 09 to 13 had those pins on their tracks
and no such marker. Commit 01da6a9 puts both vertical groups back at that phase, which had stopped nothing: the
notch's routing failed in run 16 at the other phase too, and the 0.254 um notch pins are what let it pass. It is
not laid out yet.

The shift mode now times the two clocks together. Its hold miss at FF is the same scan-input path as in the
functional mode, and no path between the clocks misses setup or hold in it (section 5).

5 Figures and own checks
------------------------

The figures below are the sign-off run's, beside those of run 13 at the earlier outline.

=======================================  ========================  ========================
Figure                                   Run 13                    Run 17
=======================================  ========================  ========================
Sign-off verdict                         SIGNOFF PASS, 29 passed   SIGNOFF FAIL, 24 passed
Setup WNS at SS                          +44.0 ps                  +56.2 ps
Hold at SS / TT / FF                     +12.1 / +11.1 / +3.4 ps   +2.8 / +1.2 / -3.7 ps
Port-register skew at SS                 45.3 ps                   63.0 ps
Clock-pin slew at TT                     38.0 ps                   56.7 ps
Worst setup slack in the shift mode, SS  +443.0 ps                 +485.8 ps
Power on the workload at TT              94.6 mW                   94.6 mW
Static drop                              0.40 / 0.56 %             0.59 % (worst rail)
Signal wire length                       490,790 um                497,980 um
Standard cells placed                    73,648                    74,199
Die bounding box                         59,897 um2                59,837 um2
SLVT share                               20.12 %                   19.93 %
=======================================  ========================  ========================

Every path class keeps more than the 40 ps that the plan holds for the kit update at SS (``make path-classes`` on
the sign-off parasitics):

=========================  ======  =========
Class                       Slack  Endpoints
=========================  ======  =========
coefficient read           +394.0       2912
apply multiplier pipeline  +668.5       4557
inversion lane              +56.2       1551
inversion control           +96.8       2176
pilot accumulation         +237.2       2517
link ports                 +162.9        156
clock-domain crossings     +485.8        105
=========================  ======  =========

The own checks (runs/own_checks.txt) passed for the four-state check, utilization, the floorplan and scan targets,
the SLVT share and the scan flush of all 16 chains (731 shift cycles). Two failed::

    clock balance: FAIL worst gate u_pilot_acc/u_total_gate/u_icg +42.1 ps from the ungated mean of clk_main, 5 of 50 gates outside 30 ps at SS
    path skew: FAIL 60 of 82 register paths under 150 ps of slack pay more than 30 ps of skew at SS, worst +64.8 ps

The five gates outside the bound have no delay stage to trim and are all later than the ungated flops: four of
the pilot accumulator (``u_total_gate`` +42.1 ps, ``u_hold_gate`` +38.1 ps, word gates 0 and 1 at +32.9 and
+31.0 ps) and the register file's ``u_pilot_gate`` (+34.7 ps), where the tree stage had estimated every gate
within 16.4 ps. Together with the port-register
skew and the clock-pin slew, they show a clock tree that is less even than run 13's, where the worst gate stood at +24.0 ps and the worst path at +28.3 ps. The cause was not looked into. Run
17's tree stage ran on fourteen threads, where every earlier tree ran on eight, and the floorplan moved the notch
and its pins.

In the shift mode the two chain crossings keep over 4.4 ns of setup and 4.7 ns of hold at every corner; the
integration notes (section 9) give their slacks and the phase that the test clocks must keep.

6 Not run
---------

The kit-update ECO on run 17, the sign-off of its configuration, the hand-off views and the release run were not
run, because the frozen block does not sign off. CI (.ci/run, empty HOME) passed at commit 0297c43, which holds
the fixes of b1a346c and 01da6a9, in 18 minutes.
