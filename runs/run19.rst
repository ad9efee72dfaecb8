Run 19: the three repairs laid out with a levelled register tree
=================================================================

1 Build
-------

Run 19 is ``make gds FLOW_THREADS=8`` in a fresh clone. Its synthesis, floorplan, placement and scan stitch are
those of run 18 (commit 66c68b3, eight threads), copied into its build folder; no script of those stages changed
after them, so their digests matched and make redid nothing before the tree. The tree stage ran at commit 8dba3ee
and every later stage at aa71e47 (the hold and trim stage's commit, pulled into the clone while the detailed route
ran; no script of the route stage changed), and the hold and trim stage, the final database and the GDS ran
again at ad324b8 (section 4). The RTL is that of commit 0e0e33c, the fixed coefficient store. The
table below gives the time at which each stage's database was written (UTC, 27 December).

==========================  ======
Stage                       Done
==========================  ======
Floorplan and scan swap     14:38
Global placement            14:48
Detailed placement, stitch  14:50
Clock tree and repair       16:02
Global route                16:06
Detailed route              17:07
Hold and trim stage, GDS    17:13
The same again (ad324b8)    18:28
==========================  ======

The floorplan printed::

    floorplan: die 299.592 x 199.728 um, notch 74.898 x 80.118 um, core 295.272 x 195.408 um
    floorplan: cells 9285.7 um2, macros 18258.2 um2, core 51697.8 um2, utilization 53.28%

Every scan input has its buffer (b1a346c), and the west and notch pin groups start 0.080 um above a multiple of
0.192 um, with every M6 pin on its track (01da6a9).

2 The clock tree
----------------

Run 17 failed its own path-skew check (60 of 82 register paths under 150 ps of slack paid more than 30 ps of skew,
worst 64.8 ps) and its clock balance (five gates 31 to 42 ps late). Its trees were read before this run:

- The worst path's launch and capture clock paths pass the same tree levels and differ only by the repeaters that
  ``repair_clock_nets -max_wire_length 35`` adds after the tree builder: five on the launch side, two on the
  capture side, about 21 ps each (63 ps).
- At the tree stage's own estimate (placement parasitics, SS) the ungated register tree's leaves already spread
  from 411.7 to 554.5 ps (standard deviation 22.8 ps), and their drift from that estimate to the routed
  extraction had a standard deviation of only 5.1 ps. The spread is made at the tree stage, not by routing.
- The pilot accumulator's gates had no delay chain; after routing they stood 31 to 42 ps after the ungated mean,
  where the tree stage had put them within 10 ps, and the hold and trim stage only trims chains.

Commit 8dba3ee removes the repeaters that the long-wire repair puts on trunk nets (57 of the 137 it inserted on
run 18's placement; those on leaf nets, which drive register clock pins, stay), and levels each ungated leaf
against the mean by delay stages or by moving it one level up. On run 18's placement, the trunk change alone (a
trial of the tree stage, not committed alone) brought the ungated leaves' standard deviation from 21.3 to 16.2 ps
at the end of the tree stage, with 32 ps less latency. The levelling itself did little: its rounds ended with 50
of 561 leaves outside 11 ps (worst 33.6 ps) and 12 delay buffers, and at the end of the stage the deviation was
15.0 ps (432.1 to 498.8 ps). The tree stage printed::

    trunk repeaters removed  57
    ungated leaves final   51 changed, worst  33.6 ps from the ungated mean, 12 delay buffers
    clock gates final    11 chains changed, worst  21.7 ps from the ungated mean
    hold buffers           1769
    clock pin slew         47.4 ps at tt (u_apply/in_first_q$_SDFF_PN0_/CLK)
    port registers clk_main worst  11.6 ps from the mean, 0 outside 58 ps

Commit aa71e47 lets the hold and trim stage speed up a late gate that has no chain left: the gate itself, then its
own tree's buffers, one Vt step at a time. On a copy of run 17's routed database it brought the seven late gates
from 31 to 48 ps to 13.7 to 19.3 ps, with setup and hold unchanged.

3 Route and final database
--------------------------

Global routing left no overflow (M2 at 32.3 % of its resources) and 629,722 um of wire, with setup at +29.8 ps at
SS and hold at +26.7 ps at SS and +8.2 ps at FF on its parasitics. The detailed router ran in 60 minutes on eight
threads with a peak of 31.4 GB, and ended with no violation after its optimization and stubborn-tile iterations
(3,902 violations after the first, against 22,908 in run 17), with 496,493 um of signal wire. The hold and trim
stage then printed::

    before eco: hold 15.4 ps at SS, 0.2 ps at FF; setup 54.3 ps at SS
    after eco: 3 chain buffers faster, 1 cells slower; hold 15.5 ps at SS, 4.0 ps at FF; setup 54.3 ps at SS; 0 endpoints below zero hold
    after hold step: 0 cells to a slower Vt; hold 15.5 ps at SS, 4.0 ps at FF; setup 54.3 ps at SS; 0 endpoints below zero hold

On that stage's extraction the clock gates' flops lay from -12.6 to +23.7 ps of the ungated mean before the trim
and from -12.6 to +19.7 ps after it; the pilot accumulator's gates from -12.6
to +12.2 ps.

4 First sign-off and the skew pass
----------------------------------

The whole run of signoff/albion_ota.toml on that database (``make record FLOW_THREADS=7``, beside the kit-update
ECO's first sessions) ended in::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +54.3 ps at SS, hold +4.0 ps at FF, the largest port-register distance from the mean 23.0 ps at SS,
clock-pin slew 46.4 ps at TT, every scan input buffered, and no V6 spacing marker in the 120 of 600 windows
sampled. Of the own checks, clock balance passed (+19.7 ps, no gate over 30 ps), and path skew failed: 208 of 358
register paths under 150 ps of setup slack paid more than 30 ps of skew at SS, worst +39.7 ps. All 208 were launched
by ``u_inv/state[2]``, whose clock passes ``clkleaf_544_0``, the one BUFx2 delay stage that the leaf levelling had
put ahead of ``clkbuf_6_10__f_clk_main_regs`` for the early flops on that net; it arrived at 402.4 ps against
about 363 ps at its captures behind the inversion entry gates. The scan flush first failed because this clone's
build folder lacked run 18's ``scan_chains.json`` (only the databases had been copied); with it copied from run
18's build, which stitched the same database, the flush passed over 731 cycles.

Commit ad324b8 adds the skew pass to the hold and trim stage (block specification, section 10.2), and the stage
was run again with it, followed by the final database and the GDS (18:21 to 18:28). The pass swapped three cells of
``u_inv/state[2]``'s clock to a faster Vt, the delay stage to LVT and its two tree buffers to SLVT, and the worst
skew on the flow's extraction fell from 39.7 to 20.4 ps, with setup +54.2 ps at SS and hold +4.0 ps at FF::

    eco pass 0: 3 launch clock cells to a faster Vt; worst path skew 20.4 ps

The kit-update ECO that had started from the first final database was stopped and started again from the new one.
A second whole sign-off run, beside the ECO's detailed route, lost its routing check when the kernel stopped one of
its timer sessions for want of memory (``openroad exited with -9``), so it ended in SIGNOFF FAIL with 27 passed and
was run again once the ECO's route had ended.

5 Sign-off of the frozen block
------------------------------

The whole run of signoff/albion_ota.toml on the final database, alone on the machine (``make record
FLOW_THREADS=14``, 20:12), ended in::

    SIGNOFF PASS albion_ota: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 16 figures to runs/signoff.csv. Every own check passed (runs/own_checks.txt)::

    scan_flush: PASS: 16 chains flush over 731 shift cycles
    slvt_share: PASS: 19.79% of 73985 cells are SLVT (limit 32.0%)
    floorplan check: PASS (0 failures)
    clock balance: PASS worst gate u_inv/g_entry[15].u_entry_gate/u_icg +19.9 ps from the ungated mean of clk_main, 0 of 50 gates outside 30 ps at SS
    path skew: PASS 230 register paths under 150 ps of slack at SS, worst skew +20.4 ps against 30 ps

with the four-state check and the utilization check passed too. The figures against run 17 are listed below.

========================================  =======================  =======================
Figure                                    Run 17                   Run 19
========================================  =======================  =======================
Sign-off verdict                          FAIL, 24 passed          PASS, 28 passed
Setup at SS                               +56.2 ps                 +54.2 ps
Hold at FF                                -3.7 ps                  +4.0 ps
Port-register skew at SS                  63.0 ps                  20.4 ps
Clock-pin slew at TT                      56.7 ps                  46.4 ps
Ungated flops of clk_main at SS           372.6 to 494.7 ps        349.2 to 409.2 ps
                                          (mean 444.2)             (mean 372.5)
Clock balance, worst gate                 +42.1 ps                 +19.9 ps
Path skew under 150 ps, worst             +64.8 ps                 +20.4 ps
Static drop VDD / VSS                     0.59 % (worst rail)      0.45 / 1.16 %
Power on the workload at TT               94.6 mW                  94.4 mW
Signal wire                               497,980 um               496,493 um
Cells, taps                               74,199, 7,025            73,985, 7,025
========================================  =======================  =======================

The worst drop, 8.12 mV on VSS, lies at the tree buffer ``clkbuf_5_15_0_clk_main_regs`` (81.702, 164.7), which
was not looked into further; it is within the 2.5 % limit. The shift mode's lockup crossings keep +4.501 ns of
setup and +5.196 ns of hold from ``clk_main`` to ``clk_reg`` and +5.035 ns and +4.796 ns back, the worst over SS,
TT and FF.

The worst setup slack of each path class at SS and hold slack at FF (``make reports``, on the sign-off's
parasitics) are listed below, in ps.

=========================  ========  ========
Class                      Setup SS  Hold FF
=========================  ========  ========
coefficient read           +252.2    +12.6
apply multiplier pipeline  +629.7    +8.4
inversion lane             +54.2     +12.3
inversion control          +80.7     +17.2
pilot accumulation         +235.6    +4.0
link ports                 +113.4    +9.8
clock-domain crossings     +574.9    \-
=========================  ========  ========

The worst setup path is the inversion lane's ``accum_read`` to ``factor_re[22]`` and the worst hold path a
scan-shift path inside the pilot accumulator (``gen_word[2]`` entry 1 to entry 2).

6 What the tree stage left
--------------------------

The leaf levelling judges a leaf net by the flops on it alone. A net that drives both flops and further leaf
buffers, as ``clkbuf_6_10__f_clk_main_regs`` does, gets its delay stage for its own early flops and passes it on
to every leaf below it, which is how ``u_inv/state[2]`` came to be late. The skew pass mends the result on the
routed database; the levelling itself was not changed, and its rounds moved 51 leaves in all.

Commit d1a40a2 later folded the gate and leaf chain builders of the tree stage into one procedure. The tree stage
run again at that commit on run 19's stitched database, on eight threads, printed the same log line for line,
apart from run times.
