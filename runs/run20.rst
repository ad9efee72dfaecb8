Run 20: release 2.0 from an empty build folder in one make signoff
==================================================================

1 Build
-------

Run 20 is ``make signoff FLOW_THREADS=8 NUM_CORES=8`` at commit ca21fe4 in a fresh clone with an empty build
folder, with ``make release`` and ``make handoff`` after it in the same clone. The scripts, RTL, constraints and
ECO patches of ca21fe4 are those of run 19 and its ECO (ad324b8, with the tree stage's chain builders folded into
one procedure at d1a40a2, which repeats run 19's tree stage line for line); the later commits change documents and
signoff/pending only. Nothing was copied into the build folder and nothing was run by hand between the targets;
apart from two sign-off runs of the lock and design checks alone (seconds each, in another clone) during
synthesis, nothing else ran on the machine until the target ended. The table below gives the time at which each stage's database or verdict was
written (UTC, make started at 22:15 on 27 December).

==========================  =========
Stage                       Done
==========================  =========
Synthesis                   22:17
Floorplan and scan swap     22:17
Global placement            22:25
Detailed placement, stitch  22:27
Clock tree and repair       22:41
Global route                22:43
Detailed route              23:45
Hold and trim stage         23:50
Final database, GDS         23:52
Sign-off run                00:27
Own checks and reports      00:35
ECO to GDS                  01:55
ECO sign-off run            02:30
ECO own checks, make ends   02:40
==========================  =========

The target ended with exit status 0 at 02:40, 4 hours 25 minutes after it started. The ECO's detailed route took
63 minutes.

2 Against run 19
----------------

The databases of synthesis, floorplan, scan swap, global placement and detailed placement are byte for byte those
of run 18, which run 19 took over; the synthesized netlist differs only in the clone's path in its source
attributes. The database that the scan stitch writes differs from run 18's in 56 bytes, as run 13's did from run
12's. The tree stage's log is that of run 19 line for line apart from run times (57 trunk repeaters removed, 51
leaves changed, worst gate 21.7 ps from the ungated mean, 1,769 hold buffers), and the global route repeated run
19's figures (629,722 um, setup and hold on its parasitics equal). The detailed router then diverged from its first
iteration (22,685 violations against 22,622) and ended with no violation, with 496,514 um of signal wire against
496,493 um. The hold and trim stage printed::

    before eco: hold 16.2 ps at SS, 0.9 ps at FF; setup 50.2 ps at SS
    eco pass 0: 3 launch clock cells to a faster Vt; worst path skew 20.5 ps
    after eco: 7 chain buffers faster, 1 cells slower; hold 16.2 ps at SS, 4.0 ps at FF; setup 50.2 ps at SS; 0 endpoints below zero hold

3 Sign-off of the frozen block
------------------------------

The whole run of signoff/albion_ota.toml ended in::

    SIGNOFF PASS albion_ota: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock compared and the record check judged against runs/signoff.csv, which holds run 19's figures (18 of
18). Every own check passed (runs/own_checks.txt)::

    scan_flush: PASS: 16 chains flush over 731 shift cycles
    slvt_share: PASS: 19.79% of 73985 cells are SLVT (limit 32.0%)
    floorplan check: PASS (0 failures)
    clock balance: PASS worst gate u_inv/g_entry[10].u_entry_gate/u_icg +18.7 ps from the ungated mean of clk_main, 0 of 50 gates outside 30 ps at SS
    path skew: PASS 194 register paths under 150 ps of slack at SS, worst skew +20.5 ps against 30 ps

with the four-state check and the utilization check passed too. The figures against run 19 are listed below.

========================================  =======================  =======================
Figure                                    Run 19                   Run 20
========================================  =======================  =======================
Sign-off verdict                          PASS, 28 passed          PASS, 29 passed
                                          (record run)
Setup at SS                               +54.2 ps                 +50.2 ps
Hold at SS / TT / FF                      +16.6 / +11.4 / +4.0 ps  +16.9 / +11.5 / +4.0 ps
Setup in the shift mode at SS             +575.0 ps                +568.7 ps
Port-register skew at SS                  20.4 ps                  19.8 ps
Clock-pin slew at TT                      46.4 ps                  46.4 ps
Mean clk_main arrival at SS               348.5 ps                 348.3 ps
Clock balance, worst gate at SS           +19.9 ps                 +18.7 ps
Path skew under 150 ps, worst             +20.4 ps (230 paths)     +20.5 ps (194 paths)
Static drop VDD / VSS                     0.45 / 1.16 %            0.45 / 1.16 %
Power on the workload at TT               94.4 mW                  94.4 mW
Signal wire                               496,493 um               496,514 um
Cells, taps                               73,985, 7,025            73,985, 7,025
Cell area                                 10,563 um2               10,563 um2
SLVT share                                19.79 %                  19.79 %
========================================  =======================  =======================

Run 19's sign-off verdict is that of its recorded run (``make record``), which leaves the record check out. The
worst setup path is run 19's, in the inversion lane from ``accum_read`` to ``factor_re[22]``, and the worst hold
path at FF the same scan-shift path inside the pilot accumulator (``gen_word[2]`` entry 1 to entry 2).

The worst setup slack of each path class at SS and hold slack at FF (``make reports``, on the sign-off's
parasitics) are listed below, in ps.

=========================  ============  ============  ============  ============
Class                      Setup SS,     Setup SS,     Hold FF,      Hold FF,
                           run 19        run 20        run 19        run 20
=========================  ============  ============  ============  ============
coefficient read           +252.2        +252.8        +12.6         +12.4
apply multiplier pipeline  +629.7        +632.1        +8.4          +8.0
inversion lane             +54.2         +50.2         +12.3         +11.1
inversion control          +80.7         +75.5         +17.2         +17.4
pilot accumulation         +235.6        +238.3        +4.0          +4.0
link ports                 +113.4        +115.2        +9.8          +10.7
clock-domain crossings     +574.9        +568.7        \-            \-
=========================  ============  ============  ============  ============

The latency of each sink group of the frozen block, from the clock-balance reports of ``make signoff``
(``checks/clock_balance.py`` on the sign-off parasitics, late arrivals in ps).

At SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  349.6  372.3  408.0    +0.0
flops behind clock gates  clk_main   3507  340.2  373.5  411.1    +1.2
macro clock pins          clk_main     13  268.5  290.3  331.3   -82.0
port registers            clk_main    120  354.9  365.9  380.4    -6.4
ungated flops             clk_reg      82   72.8   73.7   74.7    +0.0
port registers            clk_reg      40   72.9   73.7   74.6    +0.1
========================  ========  =====  =====  =====  =====  ======

At FF:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  205.5  219.4  242.4    +0.0
flops behind clock gates  clk_main   3507  192.9  213.3  235.6    -6.1
macro clock pins          clk_main     13  158.1  172.3  201.2   -47.1
port registers            clk_main    120  206.8  215.1  222.0    -4.3
ungated flops             clk_reg      82   41.4   42.2   43.2    +0.0
port registers            clk_reg      40   41.5   42.3   43.1    +0.1
========================  ========  =====  =====  =====  =====  ======

4 The ECO and its sign-off
--------------------------

``make signoff`` then ran the kit-update ECO (``make kit-eco-gds``) on this database, with the scripts and patches
of run 19's ECO. It replaced the same 8,350 banned instances by the same cells (3,227 AO222x2: 2,157 RVT, 881
SLVT, 189 LVT), and every figure of its log up to the setup repair is run 19's ECO's to within 0.4 ps (setup
-93.8 ps after the replacement, +5.0 ps after setup repair on global-route parasitics); it then legalized 3,416
cells (run 19: 3,420) and routed the block again with no violation. On the flow's extraction, the capacitance of the update alone took 35.8 ps
(+50.2 to +14.4 ps; run 19: 35.1 ps). The whole run of signoff/albion_ota_eco.toml ended in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock compared, the ``[frozen]`` table judged against run 20's frozen block (7 of 7: ports, pins, pin
order, outline, clock tree, M8 and M9 unchanged) and the record check against runs/signoff.csv (18 of 18). Every
own check of the ECO'd block passed (runs/eco_own_checks.txt)::

    banned_cells: PASS: none of 850188 instances is of a banned cell
    slvt_share: PASS: 19.95% of 74151 cells are SLVT (limit 32.0%)
    scan_flush: PASS: 16 chains flush over 731 shift cycles
    xcheck: PASS
    clock balance: PASS worst gate u_inv/g_entry[13].u_entry_gate/u_icg +17.4 ps from the ungated mean of clk_main, 0 of 50 gates outside 30 ps at SS
    path skew: PASS 405 register paths under 150 ps of slack at SS, worst skew +21.2 ps against 30 ps

=========================================  ==========================  ==========================
Figure                                     ECO on run 19               ECO on run 20
=========================================  ==========================  ==========================
Sign-off verdict                           PASS, 29 passed             PASS, 30 passed
                                           (record run)
Setup at SS, updated rules                 +22.9 ps                    +34.4 ps
Setup taken by the whole update            31.3 ps                     15.8 ps
Hold at SS / TT / FF                       +18.3 / +14.2 / +4.7 ps     +21.9 / +13.5 / +4.2 ps
Setup in the shift mode at SS              +547.9 ps                   +557.7 ps
Port-register skew at SS                   19.6 ps                     21.1 ps
Clock-pin slew at TT                       49.5 ps                     49.0 ps
Mean clk_main arrival at SS                359.3 ps                    357.3 ps
Clock balance, worst gate at SS            +21.0 ps                    +17.4 ps
Path skew under 150 ps, worst              +21.3 ps (396 paths)        +21.2 ps (405 paths)
Static drop VDD / VSS                      0.47 / 1.20 %               0.47 / 1.20 %
Power on the workload at TT                94.9 mW                     94.9 mW
Signal wire                                498,739 um                  498,683 um
Cells added / changed in function or size  170 / 3,250                 166 / 3,250
Cells changed in Vt only                   28                          27
Logic cells                                74,155                      74,151
SLVT share                                 19.95 %                     19.95 %
=========================================  ==========================  ==========================

Worst setup slack of each path class at SS after the ECO, in ps (run 19's ECO in brackets): coefficient read
+242.2 (+236.6), apply multiplier pipeline +585.0 (+580.6), inversion lane +34.4 (+22.9), inversion control +53.7
(+36.7), pilot accumulation +198.1 (+195.8), link ports +96.4 (+94.2), clock-domain crossings +557.7 (+548.0).
Worst hold slack at FF: coefficient read +12.7, apply multiplier pipeline +9.5, inversion lane +12.1, inversion
control +17.5, pilot accumulation +4.2, link ports +8.5; the worst of all paths is the pilot accumulator's
scan-shift path again.

The ECO repeats run 19's in its cell changes to within four added cells and one Vt swap; the routes differ, and on
this route the update cost 15.8 ps of setup where run 19's cost 31.3 ps. The difference lies in routing, which is
not repeated exactly between two builds from the same commit (section 2); both stay inside the 40 ps that the plan
keeps for the update.

5 Release run and hand-off
--------------------------

``make release`` followed in the same clone at 02:41 and ran ``signoff run signoff/albion_ota_eco.toml -j 8
--release --out build/signoff/release`` whole on the ECO'd database of this run; with ``--release`` every check
runs and an open item fails, and signoff/pending was empty at ca21fe4. It ended with exit status 0 at 03:16 in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same 30 checks passed as the ECO configuration's run in ``make signoff``. ``make handoff`` ran beside it
on four threads and wrote the views from ``build/eco/eco_signoff.odb``; the abstract read back with 217 pins, as
in the database, and the figures of the integration notes are this run's. ``make picture`` and ``make
picture-eco`` drew the pictures from the same databases; the routed block's picture came out byte for byte that
of run 19.
