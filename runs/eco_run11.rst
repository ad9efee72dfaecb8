Kit-update ECO on run 11
========================

1 Result
--------

The kit-update ECO ran on the signed-off database of flow run 11 (runs/run11.rst), by ``make signoff`` at commit
83cc37c up to its routed and extracted database, and by ``make signoff-eco`` at commit cab289e for the slew repair
that the first sign-off run asked for (section 4). It derives the kit update's layer RC and extraction rules,
replaces every banned instance, repairs timing under the new RC, legalizes the changed cells with the others held,
routes the whole block again along the global route's guides, extracts the result with the new rules, and swaps
the driver of each net over the slew limit to a faster Vt. The database that is signed off and handed over is
``build/eco/eco_signoff.odb``.

The ECO configuration (signoff/albion_ota_eco.toml: the frozen block's limits, the derived extraction rules at
every corner, the ``[frozen]`` table against run 11) ended in SIGNOFF PASS in the run that recorded its figures
(section 4). Every own check of the ECO'd block passed (runs/eco_own_checks.txt).

The figures before and after the ECO are listed below. "Before" is run 11's signed-off database; its timing is
given with the kit's extraction (sign-off of run 11) and with the updated extraction (the sign-off command's
parasitics check run on that database under the ECO configuration's rules). "After" is the sign-off of the ECO
configuration.

=========================================  ==========================  ==========================
Figure                                     Before (run 11)             After (ECO)
=========================================  ==========================  ==========================
Banned instances                           8,482                       0
MAJx2 L / R / SL, MAJx3 SL                 189 / 2,157 / 880, 1        0
One-site SLVT fillers                      5,255                       0 (fill placed again,
                                                                       5,417 one-site gaps take
                                                                       the RVT filler)
Logic cells                                73,648                      73,786
Cells added / removed                      \-                          138 / 0
Cells changed in function or size          \-                          3,236
Cells changed in Vt only                   \-                          39
SLVT share of cells                        20.12 %                     20.30 %
Setup at SS, kit's rules                   +43.9 ps                    \-
Setup at SS, updated rules                 +31.5 ps                    +27.7 ps
Hold at FF, kit's rules                    +0.6 ps                     \-
Hold at FF, updated rules                  +3.1 ps                     +2.3 ps
Power on the workload at TT                94.6 mW (kit's rules)       95.1 mW
Static drop VDD / VSS                      0.40 / 0.56 % (kit's        0.40 / 0.57 %
                                           rules)
Signal wire length                         490,807 um                  492,673 um
Detailed-route violations                  0                           0
DRC (sign-off deck, sampled windows)       0                           0
Clock gates over 30 ps at SS, worst        0, +24.3 ps                 0, +25.2 ps
=========================================  ==========================  ==========================

The worst slack of each path class under the updated extraction is listed below (ps), setup at SS and hold at FF,
from ``checks/path_classes.py`` on the sign-off command's parasitics of each database.

=========================  =============  ===========  ============  ==========
Class                      Setup before   Setup after  Hold before   Hold after
=========================  =============  ===========  ============  ==========
coefficient read           +280.4         +279.6       +13.3         +13.4
apply multiplier pipeline  +620.2         +570.4       +11.7         +11.4
inversion lane             +31.5          +27.7        +13.6         +11.9
inversion control          +87.5          +81.0        +16.4         +16.9
pilot accumulation         +104.7         +99.0        +5.2          +7.1
link ports                 +121.2         +114.2       +16.1         +16.6
clock-domain crossings     +444.6         +440.4       no path       no path
all paths                  +31.5          +27.7        +3.1          +2.3
=========================  =============  ===========  ============  ==========

The update as a whole took 16.2 ps from the worst setup path at SS (+43.9 to +27.7 ps), 12.4 ps of it through the
capacitance alone, within the 40 ps that the plan keeps for it (section 12). The worst setup path is the inversion
lane's, as before the ECO.

2 Derived rules
---------------

``eco/derive_kit.py`` writes the layer RC and the extraction rules into ``build/eco/kit`` from the platform's own
files at build time, and prints the kit's figure beside the derived one for each layer, as listed below. The
derived files of this run are equal to those of the ECO on run 09 (runs/eco_run09.rst).

=============  ===================  ===================  =======
Layer          Kit (pF/um)          Derived (pF/um)      Factor
=============  ===================  ===================  =======
M1             1e-10                1.12e-10             1.12
M2             1.84542E-01          2.06687E-01          1.12
M3             1.53955E-01          1.72430E-01          1.12
M4             1.89434E-01          2.04589E-01          1.08
M5             1.71593E-01          1.85320E-01          1.08
M6             1.76146E-01          1.90238E-01          1.08
M7             1.47030E-01          1.58792E-01          1.08
Signal wire    1.73323E-01          1.94122E-01          1.12
Clock wire     1.44549E-01          1.56113E-01          1.08
=============  ===================  ===================  =======

In the extraction rules the coupling and fringe terms of every pattern table of M1 to M3 are scaled by 1.12 and
those of M4 to M7 by 1.08; M8, M9 and the pad layer keep the kit's figures, and resistance terms are unchanged,
which the script checks line by line (the sums of each layer's terms are listed in runs/eco_run09.rst).

3 Replacement, repair and route
-------------------------------

The ECO's own report (``build/eco/reports/eco.rpt``) gives, in order:

==============================================================  ====================================
Step                                                            Setup at SS / hold at SS, FF (ps)
==============================================================  ====================================
Signed-off database, global-route estimate with the new RC      +12.6 / +31.3, +12.1
3,227 majority cells replaced by AO222x2 of their own Vt        -120.8 / +31.3, +12.1
(2,157 RVT, 881 SLVT, 189 LVT)
61 replacements on missing paths to SLVT, 59 split into an      -28.7 / +31.3, +12.1
OR2x2 and an AO22x2 in SLVT
Setup repair, then hold repair                                  +5.3 / +31.3, +12.1
3,374 changed cells legalized with the others held, global      +5.5 / +31.3, +12.1
route of the changes (10,775 nets)
Detailed route and extraction with the updated rules            +27.7 / +21.8, +7.1
==============================================================  ====================================

(The ECO's hold figures leave ``scan_en`` free, so shift paths count at every corner.) The route session destroys
the wires of every signal and clock net, 64,316 of them, and the detailed router routes them again along their
guides: the incremental global route keeps the signed-off guides of the unchanged nets and gives the changed ones
new guides. The router left 24,992 violations after its first pass, 4,408 after the second, 3,217, 122, 15, then
9 to 1, and none after its 40th pass, in 79 minutes on eight threads with a peak of 31.8 GB. The ECO on run 09 had
routed only the changed nets among the kept wires, which have no guides, and stalled at 541 violations on M1 and
M2 around the replacements (runs/eco_run09.rst, section 3). Setup came out 22 ps better than the global-route
estimate.

4 Sign-off
----------

The first whole run of the ECO configuration, on the routed database without the slew repair, in ``make
signoff`` at 83cc37c, found 10 pins up to 325.3 ps against the 320 ps slew limit at SS in its electrical check, all
on the net from ``u_pilot_acc/total_q[0][12]`` to its functional loads and the scan input of
``u_inv/g_lane[0].u_lane/value_re[13]``, and was stopped there. ``eco/electrical.tcl`` (commit cab289e) swaps such
a net's driver to a faster Vt: that flop went from LVT to SLVT, and no pin stood over 315 ps after it. The next
whole run, by ``make signoff-eco`` at cab289e, passed 27 checks; its routing check failed only on the pending row
of the ECO's earlier route, under which nothing failed any longer, and its record check was open, since
runs/signoff.csv held no row of the ECO configuration. Both rows were removed (05a5d5b), and ``make record-eco``
then ran the whole configuration with ``--record``::

    SIGNOFF PASS albion_ota_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check wrote the configuration's 16 main figures to runs/signoff.csv and compared nothing in that run.
The run's main figures are listed below.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup slack, worst              +27.7 ps (func, SS)
Hold slack, worst               +2.3 ps (FF)
Clock-pin slew at TT            39.6 ps (limit 60 ps)
Port-register skew at SS        45.0 ps on ``clk_main`` (limit 58.1 ps)
Static IR drop                  0.40 % on VDD, 0.57 % on VSS (limit 2.5 %)
Power on the workload, TT       95.1 mW
Signal wire length              492,673 um
Die bounding box                59,897 um2 (goal 59,900 um2)
==============================  ==================================================

The ``[frozen]`` check passed 7 of 7 items (ports, pins, pin order, outline, clock tree, M8 and M9), and
equivalence with the frozen synthesized netlist passed 6 of 6 items. The drc deck ran on 126 of the die's 630
windows, the command's own sample.

5 Own checks
------------

The own checks of the ECO'd block, in ``make signoff-eco``, printed::

    banned_cells: PASS: none of 865070 instances is of a banned cell
    slvt_share: PASS: 20.30% of 73786 cells are SLVT (limit 32.0%)
    scan_flush: PASS: 16 chains flush over 731 shift cycles
    xcheck: PASS
    clock balance: PASS worst gate u_pilot_acc/u_total_gate/u_icg +25.2 ps from the ungated mean of clk_main,
    0 of 50 gates outside 30 ps at SS

The banned-cell check counts every instance, fill and taps included. It was seen to fail on the frozen database
of run 09 (8,480 banned instances, runs/eco_run09.rst). The four-state check ran on the ECO's netlist, since the
netlist changed.

The latency of each sink group of the ECO'd block is listed below (ps).

At SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  397.5  443.0  530.1    +0.0
flops behind clock gates  clk_main   3507  427.9  456.2  529.2   +13.2
macro clock pins          clk_main     13  333.9  360.1  396.8   -82.9
port registers            clk_main    120  397.5  432.3  461.2   -10.7
ungated flops             clk_reg      82   73.3   76.5   78.1    +0.0
port registers            clk_reg      40   76.0   77.1   78.0    +0.6
========================  ========  =====  =====  =====  =====  ======

At FF:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  235.5  264.7  316.7    +0.0
flops behind clock gates  clk_main   3507  248.8  269.1  308.3    +4.4
macro clock pins          clk_main     13  204.2  215.9  237.8   -48.8
port registers            clk_main    120  235.5  258.4  277.5    -6.4
ungated flops             clk_reg      82   41.4   44.8   46.4    +0.0
port registers            clk_reg      40   44.1   45.4   46.3    +0.6
========================  ========  =====  =====  =====  =====  ======

6 Not done
----------

- The routed ECO database was built in a clone whose build folder held a copy of run 10's stages (runs/run11.rst);
  the ECO's sessions before the route ran at commit 39f0462, whose ECO scripts equal those of the release.
- The slew repair is a Vt swap on the routed database; a net that a faster driver cannot bring under the limit
  would need a buffer and a route, which the stage does not do (it fails then).
- The drc check judges 126 of 630 windows.
