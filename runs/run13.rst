Run 13: both configurations from an empty build folder in one make signoff
===========================================================================

1 Build
-------

Run 13 is ``make signoff`` at commit ad2b5d4 in a fresh clone with an empty build folder, on eight threads, with
``make release`` after it in the same clone. Nothing was copied into the build folder and nothing was run by hand
between the two targets. The table below gives the time at which each stage's database or verdict was written
(UTC, 26 December, make started at 17:56). A CI run (``.ci/run``) shared the machine from 18:00 to 18:19.

==========================  ======
Stage                       Done
==========================  ======
Synthesis                   17:59
Floorplan and scan swap     18:00
Global placement            18:11
Detailed placement, stitch  18:13
Clock tree and repair       18:27
Global route                18:30
Detailed route              19:48
Hold and trim stage         19:53
Final database, GDS         19:56
Sign-off run                20:28
Own checks and reports      20:37
ECO to GDS                  22:26
ECO sign-off run            23:01
ECO own checks, make ends   23:13
==========================  ======

2 Against run 12
----------------

The inputs of every stage up to the routed database are the same as in run 12 (fc1ad93); only the hold stage
and the technology file's dependency changed since. The databases of synthesis, floorplan, scan swap, global
placement and detailed placement are byte for byte those of run 12, and the logs of every stage up to the clock
tree are equal apart from times. The database that the scan stitch writes differs from run 12's in 42 bytes,
though its instances (name, master, place, orientation, status), its nets with their pins in the database's own
order, its ports, groups and blockages all read back equal, and so does the clock tree's database. The global
route from it differs slightly: 2,838,846 units of usage against 2,838,825, 623,599 um of wire against 623,598.
Two further global routes of run 13's tree database, on three threads each, repeated run 13's figures exactly
(usage, wire, worst slack and hold at SS and FF), so the router repeats itself on one database whatever its thread
count, and the difference comes in with the stitched database. The differing bytes were not decoded. The detailed
route then took 43 iterations (run 12: 42) and ended with no violation and 490,790 um of signal wire (490,725).

3 Sign-off of the frozen block
------------------------------

The whole sign-off run ended in SIGNOFF PASS: 29 checks passed, with the lock compared and the record check judged
against runs/signoff.csv (18 of 18); frozen, antenna, rebuilt, levels and faults had nothing to judge. Every own
check passed (runs/own_checks.txt).

=======================================  ========================  ========================
Figure                                   Run 12 after the fix      Run 13
=======================================  ========================  ========================
Sign-off verdict                         SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
Setup WNS at SS                          +51.1 ps                  +44.0 ps
Hold at SS / TT / FF                     +9.5 / +10.2 / +1.6 ps    +12.1 / +11.1 / +3.4 ps
Port-register skew at SS                 45.6 ps                   45.3 ps
Clock-pin slew at TT                     37.7 ps                   38.0 ps
Power on the workload at TT              94.6 mW                   94.6 mW
Static drop, VDD / VSS                   0.40 / 0.56 %             0.40 / 0.56 %
Signal wire length                       490,725 um                490,790 um
Standard cells placed                    73,648                    73,648
Clock balance, worst gate at SS / FF     +23.2 / +17.9 ps          +24.0 / +18.6 ps
Path skew, paths under 150 ps of slack   141, worst +28.9 ps       317, worst +28.3 ps
SLVT share                               20.12 %                   20.12 %
Scan flush                               16 chains, passed         16 chains, passed
=======================================  ========================  ========================

The worst setup path at SS runs in the inversion lane, from ``u_inv/g_lane[0].u_lane/operand_2[13]`` to
``product_2_high[35]`` (+44.0 ps, 16.3 ps of skew at one derating). The worst hold path at FF is the one that
failed run 12's first sign-off, from ``scan_in[11]`` into the SI pin of ``u_inv/u_format/low_re[7]``, now at
+3.4 ps: the fixed hold stage read it in time. Its log::

    after eco: 21 chain buffers faster, 4 cells slower; hold 14.3 ps at SS, 3.5 ps at FF; setup 44.0 ps at SS; 0 endpoints below zero hold
    after hold step: 0 cells to a slower Vt; hold 13.2 ps at SS, 3.4 ps at FF; setup 44.0 ps at SS; 0 endpoints below zero hold

Worst setup slack of each path class at SS, from ``make path-classes`` on the sign-off parasitics:

=========================  ======  =========
Class                       Slack  Endpoints
=========================  ======  =========
coefficient read           +294.9       2912
apply multiplier pipeline  +627.2       4521
inversion lane              +44.0       1525
inversion control          +117.4       2176
pilot accumulation         +135.1       2518
link ports                 +133.9        156
clock-domain crossings     +462.3        105
=========================  ======  =========

Every class keeps more than the 40 ps that the plan holds for the kit update at SS. The inversion lane keeps 4 ps
more than that, against 11 ps in run 12.

Worst hold slack of each path class at FF: coefficient read +13.0 ps, apply multiplier pipeline +11.5 ps,
inversion lane +13.5 ps, inversion control +12.4 ps, pilot accumulation +6.3 ps, link ports +15.4 ps; the
crossings have no hold check, and the worst of all paths is the ``scan_in[11]`` path above (+3.4 ps).

The latency of each sink group is listed below, from the clock-balance reports of ``make signoff``
(``checks/clock_balance.py`` on the sign-off parasitics, late arrivals in ps).

Frozen block at SS:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  389.8  435.2  520.8    +0.0
flops behind clock gates  clk_main   3507  420.3  449.6  518.8   +14.4
macro clock pins          clk_main     13  327.5  353.9  389.7   -81.3
port registers            clk_main    120  389.8  424.6  453.2   -10.6
ungated flops             clk_reg      82   72.4   75.3   76.8    +0.0
port registers            clk_reg      40   74.7   75.8   76.7    +0.5
========================  ========  =====  =====  =====  =====  ======

Frozen block at FF:

========================  ========  =====  =====  =====  =====  ======
Group                     Clock     Count    Min   Mean    Max  Offset
========================  ========  =====  =====  =====  =====  ======
ungated flops             clk_main   6564  231.6  260.7  312.0    +0.0
flops behind clock gates  clk_main   3507  245.0  266.0  302.9    +5.4
macro clock pins          clk_main     13  200.8  212.6  234.1   -48.1
port registers            clk_main    120  231.6  254.4  273.4    -6.3
ungated flops             clk_reg      82   40.9   44.0   45.5    +0.0
port registers            clk_reg      40   43.2   44.5   45.5    +0.6
========================  ========  =====  =====  =====  =====  ======

4 The ECO and its sign-off
--------------------------

``make signoff`` then ran the kit-update ECO on this database and the whole run of the ECO configuration, which
ended in SIGNOFF PASS with 30 checks passed (frozen 7 of 7 against run 13, record 18 of 18), and the ECO's own
checks, which all passed. Setup at SS after the ECO is +27.3 ps under the updated extraction and hold at FF
+5.6 ps; the update took 16.7 ps (runs/eco_run13.rst). The target ended with exit status 0 at 23:13, 5 hours 16
minutes after it started, with no step repeated or run by hand.

5 Release run
-------------

``make release`` followed in the same clone and ended with exit status 0 at 23:53: SIGNOFF PASS with the release
bars, 30 checks passed, nothing open (runs/release_run13.rst).
