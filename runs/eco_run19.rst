Kit-update ECO on run 19
========================

1 Result
--------

The kit-update ECO ran on the signed-off database of run 19 (runs/run19.rst) as ``make kit-eco-gds
ECO_THREADS=8`` in run 19's clone at commit ad324b8, with the ECO scripts of release 1.0 unchanged, from 18:29 to
19:42 (route 56 minutes). It derives the kit update's layer RC and extraction rules, replaces every banned
instance, repairs timing under the new RC, legalizes the changed cells with the others held, routes the whole block
again along the global route's guides, extracts the result with the new rules and repairs the nets' slew by Vt.
The database that is signed off and handed over is ``build/eco/eco_signoff.odb``. A first ECO run from the final
database before the skew pass was stopped in its detailed route when that database changed; nothing of it was
kept.

The whole run of the ECO configuration (signoff/albion_ota_eco.toml, ``make record-eco FLOW_THREADS=12``, 20:12)
ended in::

    SIGNOFF PASS albion_ota_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the lock compared and the ``[frozen]`` table judged against run 19 (7 of 7: ports, pins, pin order, outline,
clock tree, M8 and M9 unchanged). Every own check of the ECO'd block passed (runs/eco_own_checks.txt)::

    banned_cells: PASS: none of 850172 instances is of a banned cell
    slvt_share: PASS: 19.95% of 74155 cells are SLVT (limit 32.0%)
    scan_flush: PASS: 16 chains flush over 731 shift cycles
    xcheck: PASS
    clock balance: PASS worst gate u_inv/g_entry[15].u_entry_gate/u_icg +21.0 ps from the ungated mean of clk_main, 0 of 50 gates outside 30 ps at SS
    path skew: PASS 396 register paths under 150 ps of slack at SS, worst skew +21.3 ps against 30 ps

=========================================  ==========================  ==========================
Figure                                     Before (run 19)             After (ECO)
=========================================  ==========================  ==========================
Banned instances                           8,350                       0
Majority cells replaced by AO222x2         \-                          3,227 (2,157 RVT, 881
                                                                       SLVT, 189 LVT)
Logic cells                                73,985                      74,155
Cells added / removed                      \-                          170 / 0
Cells changed in function or size          \-                          3,250
Cells changed in Vt only                   \-                          28
Slew drivers swapped to a faster Vt        \-                          0
SLVT share of cells                        19.79 %                     19.95 %
Setup at SS, kit's rules                   +54.2 ps                    \-
Setup at SS, updated rules                 +19.1 ps (flow's            +22.9 ps
                                           extraction)
Hold at FF, kit's rules                    +4.0 ps                     \-
Hold at SS / TT / FF, updated rules        \-                          +18.3 / +14.2 / +4.7 ps
Power on the workload at TT                94.4 mW (kit's rules)       94.9 mW
Static drop VDD / VSS                      0.45 / 1.16 % (kit's        0.47 / 1.20 %
                                           rules)
Signal wire length                         496,493 um                  498,739 um
Detailed-route violations                  0                           0
Clock gates over 30 ps at SS, worst        0, +19.9 ps                 0, +21.0 ps
Path skew under 150 ps of slack, worst     +20.4 ps (230 paths)        +21.3 ps (396 paths)
Port-register skew at SS                   20.4 ps                     19.6 ps
Clock-pin slew at TT                       46.4 ps                     49.5 ps
=========================================  ==========================  ==========================

Timing, power, drop and wire length are the sign-off command's; the setup figure on the flow's extraction is the
ECO stage's own (``build/eco/logs/1_start.log``).

The update as a whole took 31.3 ps from the worst setup path at SS (+54.2 to +22.9 ps), within the 40 ps that the
plan keeps for it (section 12). The capacitance alone took 35.1 ps on the flow's extraction (+54.2 to +19.1 ps),
against 12.4 ps on run 13; the replacements then cost up to 93.8 ps before the upgrades and repair brought setup
back to +5.0 ps on global-route parasitics, and the route and the updated extraction gave +22.9 ps. The worst path
before and after the ECO is the same, in the inversion lane from ``accum_read`` to ``factor_re[22]``.

The worst setup slack of each path class at SS is listed below (ps), from ``checks/path_classes.py`` on the sign-off
command's parasitics of each database.

=========================  ========================  ====================
Class                      Before, kit's rules       After, updated rules
=========================  ========================  ====================
coefficient read           +252.2                    +236.6
apply multiplier pipeline  +629.7                    +580.6
inversion lane             +54.2                     +22.9
inversion control          +80.7                     +36.7
pilot accumulation         +235.6                    +195.8
link ports                 +113.4                    +94.2
clock-domain crossings     +574.9                    +548.0
=========================  ========================  ====================

Worst hold slack of each path class at FF after the ECO (ps): coefficient read +12.6, apply multiplier pipeline
+9.3, inversion lane +11.7, inversion control +17.4, pilot accumulation +4.7, link ports +11.1; the worst of all
paths, +4.7 ps, is the scan-shift path inside the pilot accumulator from ``gen_word[2]`` entry 1 to entry 2.

Latency of each sink group of the ECO'd block at SS (``checks/clock_balance.py`` on the sign-off parasitics of the
ECO configuration, late arrivals in ps):

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  359.6  383.6  418.9    +0.0
flops behind clock gates  clk_main   3507  354.3  385.3  422.6    +1.7
macro clock pins          clk_main     13  277.7  301.7  343.0   -81.9
port registers            clk_main    120  364.9  377.5  390.5    -6.1
ungated flops             clk_reg      82   73.6   74.5   75.5    +0.0
port registers            clk_reg      40   73.7   74.5   75.4    +0.0
========================  ========  =====  =====  =====  =====  ======
