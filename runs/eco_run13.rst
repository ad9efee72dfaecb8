Kit-update ECO on run 13
========================

1 Result
--------

The kit-update ECO ran on the signed-off database of run 13 (runs/run13.rst) in the same ``make signoff`` at
commit ad2b5d4 that built the frozen block from an empty build folder, with the ECO scripts of the ECO on run 12
(runs/eco_run12.rst). It derives the kit update's layer RC and extraction rules, replaces every banned instance,
repairs timing under the new RC, legalizes the changed cells with the others held, routes the whole block again
along the global route's guides, extracts the result with the new rules and repairs the nets' slew by Vt. The
database that is signed off and handed over is ``build/eco/eco_signoff.odb``.

The whole run of the ECO configuration (signoff/albion_ota_eco.toml) ended in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock compared, the ``[frozen]`` table judged against run 13 (7 of 7) and the record check judged against
runs/signoff.csv (18 of 18). Every own check of the ECO'd block passed (runs/eco_own_checks.txt), and ``make
signoff`` ended with exit status 0 at 23:13, 5 hours 16 minutes after it started.

=========================================  ==========================  ==========================
Figure                                     Before (run 13)             After (ECO)
=========================================  ==========================  ==========================
Banned instances                           8,482                       0
Majority cells replaced by AO222x2         \-                          3,227 (2,157 RVT, 881
                                                                       SLVT, 189 LVT)
Logic cells                                73,648                      73,786
Cells added / removed                      \-                          138 / 0
Cells changed in function or size          \-                          3,236
Cells changed in Vt only                   \-                          38
Slew drivers swapped to a faster Vt        \-                          1 (10 pins over 315 ps before)
SLVT share of cells                        20.12 %                     20.30 %
Setup at SS, kit's rules                   +44.0 ps                    \-
Setup at SS, updated rules                 +31.6 ps (flow's            +27.3 ps
                                           extraction)
Hold at FF, kit's rules                    +3.4 ps                     \-
Hold at SS / TT / FF, updated rules        \-                          +14.9 / +12.6 / +5.6 ps
Power on the workload at TT                94.6 mW (kit's rules)       95.1 mW
Static drop VDD / VSS                      0.40 / 0.56 % (kit's        0.40 / 0.57 %
                                           rules)
Signal wire length                         490,790 um                  492,692 um
Detailed-route violations                  0                           0
Clock gates over 30 ps at SS, worst        0, +24.0 ps                 0, +24.5 ps
Path skew under 150 ps of slack, worst     +28.3 ps (317 paths)        +28.2 ps (465 paths)
Port-register skew at SS                   45.3 ps                     44.6 ps
Clock-pin slew at TT                       38.0 ps                     37.8 ps
=========================================  ==========================  ==========================

Timing, power, drop and wire length are the sign-off command's; the setup figure on the flow's extraction is the
ECO stage's own (``build/eco/logs/1_start.log``).

The worst setup slack of each path class at SS is listed below (ps), from ``checks/path_classes.py`` on the sign-off
command's parasitics of each database.

=========================  ========================  ===================
Class                      Before, kit's rules       After, updated rules
=========================  ========================  ===================
coefficient read           +294.9                    +277.5
apply multiplier pipeline  +627.2                    +569.8
inversion lane             +44.0                     +27.3
inversion control          +117.4                    +76.5
pilot accumulation         +135.1                    +95.0
link ports                 +133.9                    +119.6
clock-domain crossings     +462.3                    +443.0
=========================  ========================  ===================

Worst hold slack of each path class at FF after the ECO (ps): coefficient read +13.3, apply multiplier pipeline
+11.4, inversion lane +12.1, inversion control +17.1, pilot accumulation +8.0, link ports +15.9; the worst of all
paths, +5.6 ps, runs from ``scan_in[11]`` into the SI pin of ``u_inv/u_format/low_re[7]``.

The update as a whole took 16.7 ps from the worst setup path at SS (+44.0 to +27.3 ps), 12.4 ps of it through the
capacitance alone on the flow's extraction, within the 40 ps that the plan keeps for it (section 12). On run 12 it
took 26.6 ps and on run 11 16.2 ps. The worst path before and after the ECO is the same, in the inversion lane
from ``operand_2[13]`` to ``product_2_high[35]``; it pays 15.3 ps of skew after the ECO
(``build/eco/reports/path_skew_SS.rst``).

Latency of each sink group of the ECO'd block at SS (``checks/clock_balance.py`` on the sign-off parasitics of the
ECO configuration, late arrivals in ps):

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  398.0  443.1  530.0    +0.0
flops behind clock gates  clk_main   3507  427.5  456.0  529.1   +12.9
macro clock pins          clk_main     13  332.8  360.1  397.4   -83.0
port registers            clk_main    120  398.0  432.4  460.8   -10.7
ungated flops             clk_reg      82   73.9   76.7   78.1    +0.0
port registers            clk_reg      40   76.1   77.2   78.1    +0.5
========================  ========  =====  =====  =====  =====  ======

2 Stages
--------

==========================  ======
Stage (UTC, 26 December)    Done
==========================  ======
Kit derivation, start       20:41
Replacement                 20:46
Repair, legalization        20:50
Route                       22:18
Extraction, finish          22:22
Slew repair, GDS            22:26
Sign-off run                23:01
Own checks and reports      23:13
==========================  ======

The route session destroyed the wires of 64,316 nets and routed them again along their guides (10,775 of them
changed), and the detailed router ended with no violation after 46 iterations. The route took 87 minutes on eight
threads (peak 32.4 GB).
