======================================================================
Albion-OTA design review
======================================================================

The plan of the block was checked against the requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Only faults that could be shown with a failing case were kept.
Entries R1 to R13 come from the first check of the plan, and entries S1 to
S3 from a second check of the amended plan. Every entry has been settled in
the block specification or the interface specification. The last column
names the testbench runs, model tests, unit benches, checks and flow runs
that now show the fix, and states what has not been run yet. Bench runs
are named by their ``+test`` argument, and flow runs by their number in
the run records.

----------------------------------------------------------------------
1  Findings
----------------------------------------------------------------------

The findings, their severity and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With W = 282 um and H = 188 um the coefficient row spans x = 0 to
       193.8 um at y = 104 to 188 um, and the pilot row x = 153.4 to 282 um
       at y = 0 to 84 um. The apply band (y = 54 to 104 um) under channel 3
       (x = 162 to 177 um) lands on pilot macro P4 and the westmost pilot
       channel. Where the two rows share x, only 20 um separate them.
     - Serious
     - The apply band ends near x = 150 um. Column 3 is placed west of the
       pilot row, about 90 um from channel 3, with one register stage on
       the way. The 20 um gap holds only routing and channel mouths. The
       floorplan script checks for overlaps and for the vertical budget
       wherever the rows share x.
     - Floorplan check on run 03: rows, orientations, channels and no
       overlaps, with 28.37 um between the rows where they share x.
       The flow sets no regions. The routed picture of run 06
       (doc/img/albion_ota_routed.png) shows the apply cells under the
       coefficient row and in a band above the pilot row that reaches
       the east edge, so the placer did not keep the band west of
       x = 150 um. No macro overlaps, and no check holds apply column 3
       to its place. The plan now puts column 3 where the placer puts
       it, at the foot of the notch east of channel 3 (block
       specification, section 9.3). Run 09: column 3's cells lie at
       x = 178 to 255 um and y = 108 to 155 um, none over a macro, and
       the coefficient read keeps +294.9 ps of setup at SS (+847.2 ps
       from the macros to the capture registers, +859.6 ps on to the
       column operands), with the sign-off parasitics.
   * - R2
     - The first sample of sub-band 5 is in the input register at edge 0.
       The macro latches address 5 at edge 1, the capture register holds
       the row at edge 2 and the column operand register at edge 3. With
       two broadcast stages the sample has already passed at edge 2, so
       stream 0 of the first bin of every sub-band is multiplied by the
       previous sub-band's C[i][0], and by the old bank after a swap.
     - Serious
     - Three broadcast stages, so the row and the sample meet at the
       multipliers. Planned latency becomes 14 cycles.
     - Every bench run checks each probe sample against the model,
       first bins included. ``framing``: mid-frame and repeated
       tgt_first, first frame after a swap from its first bin.
       ``workload``, ``swap``, ``levels``: first frames after each
       swap. Unit bench ``apply``.
   * - R3
     - ifft_ready falls in cycle 100 while sample A is on the port. A port
       flop shows the fall only after edge 101, when B has replaced A, so A
       is lost, or sent twice if the logic waits.
     - Serious
     - ifft_ready drives the output register hold and the FIFO read in the
       same cycle. After its 520 ps input delay, 607 ps remain for that
       path.
     - ``stall``: ifft_ready random in every cycle (60 % and 20 % high)
       and in bursts, with order, count and the held sample checked.
       Runs 02 and 03: the worst apply path, ifft_ready to the ready
       register, has +142.6 ps at SS with ideal clocks.
   * - R4
     - A 7-cycle IFFT stall under full target load leaves 7 samples queued
       for good, so every later sample takes 13 + 7 = 20 cycles. A 7-cycle
       gap between streams 1 and 2 of a bin gives streams 0 and 1 a
       latency of 20.
     - Serious
     - tgt_ready changes only between bins and stays low after a stall
       until the backlog has drained. Latency is defined for bins accepted
       in four consecutive cycles with ifft_ready high. Gaps inside a bin
       are legal and their effect is stated.
     - ``workload``: latency 14 and no stall cycle under full load.
       ``stall``: latency back at 14 after the stalls, no sample lost.
       ``gaps``: gaps inside bins. Unit bench ``apply``: FIFO filled
       to its 17 entries. The latency formula for bins with gaps is
       not timed by the bench.
   * - R5
     - Manual swap: refresh 1 completes without a swap, refresh 2 starts,
       and a swap request at sub-band 99 of refresh 2 activates a bank that
       mixes two measurements. Also, a frame start one or two cycles after
       the last write of sub-band 255 is sent swaps before the macro has
       performed it.
     - Serious
     - Each bank has a valid bit, cleared at refresh start and set when
       the macro has performed the last write. A swap can be pending only
       while the shadow bank is valid and no refresh runs. A refresh start
       at the edge of a swap clears the bank that the swap leaves.
     - ``swap``: manual request during a refresh, a frame start on
       every target sample from 600 cycles before to 600 cycles after
       the last write, and a frame start with a swap pending at the edge
       at which phase 3 begins and one edge either side (STATUS and
       nonzero probe samples during and after the refresh). Unit bench
       ``apply`` (coefficient store): a
       frame start in the cycle of the last write and in each of the
       four after it. ``test_banks``.
   * - R6
     - A refresh reads sub-band k at about cycle 278k. A calibration started
       with plt_first at cycle 16,384 overwrites the pilot sums of sub-bands
       77 and up before they are read. A lambda write during a refresh
       splits one bank between two regularizations.
     - Serious
     - A calibration start is accepted only while the sequencer is idle, a
       refused start sets a sticky status bit, and pilot count, pilot shift
       and lambda are copied to working registers at the start.
     - ``phases``: starts refused in phases 1 to 3 and with a swap
       pending, LAMBDA or PILOT written in each busy phase and acting
       only on the next calibration, coefficients checked against the
       model. Unit bench ``ctrl`` (register port).
   * - R7
     - Bank 0 is never written after power-up, so for at least 136,704
       cycles after a calibration start with a pilot count of 4 the IFFT
       receives the target times a random matrix. A main reset alone
       selects bank 0 again after bank 1 was active.
     - Moderate
     - The valid bits of R5 reset to 0, and the columns send zero samples
       while the active bank is not valid.
     - Every bench run checks zero output from reset to the first swap.
       ``main_reset`` and ``both_resets``: zero output after resets in
       mid-traffic and mid-calibration. ``test_banks``.
   * - R8
     - S = k (1 + j) H with k = 16 N 2^-sh, and normalizing by 2^e scales C
       by 2^e / k and lambda by 2^2e / k^2. Sub-bands whose largest sums
       are 2^18 - 1 and 2^18 + 1 differ by 6 dB in output and by 4 in
       regularization. A pilot count of 3 gives a gain that no shift
       removes, and dividing by (1 + j) drops half an LSB when I + Q is odd.
     - Serious
     - The pilot count is a power of two. Lambda is given in units of
       ``|H|^2`` and scaled inside. The format step undoes e, k, 4096 and
       (1 + j), and (1 + j) is folded in exactly at the cost of one bit.
     - ``levels``: identity chamber, sub-bands 24 dB apart, saturating
       chamber. ``gaps`` and ``counts``: pilot counts 2 and 4.
       ``test_levels``: 24 dB steps, every pilot count from 1 to 128,
       identity chamber. Unit bench ``inv``: bit-exact to the model
       for every pilot count. Pilot counts above 4 run in the model
       and the unit bench only.
   * - R9
     - rst_main_n falls at 0.5 ns, but a synchronously reset tgt_ready
       still holds 1 at the 1.163 ns edge, so the source counts a transfer
       that the block drops. reg_ack learns of a main reset only 20 to
       30 ns later.
     - Moderate
     - tgt_ready and plt_ready are forced low by the asynchronously
       asserted main reset, reg_ack by the register reset, and each domain
       synchronizes the other domain's reset. S3 changes how the main
       reset reaches reg_ack.
     - ``main_reset``, ``reg_reset``, ``both_resets``: resets at random
       points in a cycle under traffic, ready pins checked at every
       edge, and a reset in every cycle of a register write. Unit
       bench ``ctrl``.
   * - R10
     - The only ASAP7 flip-flop with an asynchronous reset (DFFASRHQNx1)
       has no scan version, and no SDFH cell has a reset.
     - Moderate
     - The reset synchronizer flops are left out of the chains and of the
       chain balance.
     - Runs 02 and 03: 10,152 flops swapped to SDFHx1 and the 4 reset
       synchronizer flops kept. The floorplan check fails on any
       plain flop left. Run 04: the stitching script leaves the 4
       synchronizer flops out, errors on any other flop without a scan
       version, and the floorplan check counts 16 chains from
       ``scan_in`` to ``scan_out`` with every scan input connected.
       Run 08: 10,147 flops in 16 chains of 634 or 635 with 2 lockup
       latches, flushed on the final netlist by the scan flush check.
   * - R11
     - With probes separated by cyclic offsets 0, 2, 8 and 10 across a
       sub-band, a chamber delay of 4 samples leaks about -32 dB between
       probes, and 16 samples about -20 dB.
     - Moderate
     - One probe per pilot frame, so a repetition is four frames and the
       estimate has no leakage between probes.
     - ``test_probes``: -32.2 and -20.2 dB with a code-division pilot,
       none with one probe per frame and a different delay on each
       path. ``probes``: calibration with four distinct probe
       channels and per-path delays.
   * - R12
     - 1,666 timed macro inputs need 50 ps of hold at every corner against
       about 31 ps from a launching flop at FF. At two to five buffers each
       that is 3,300 to 8,300 cells, 7 to 17 % of 50,000.
     - Moderate
     - INV_LANES is set against the synthesized logic count, buffers and
       ties aside, with the placed count reported beside it. The macro
       clock pins are advanced by the tree to cut hold buffering.
     - Runs 01 to 03: ``INV_LANES`` set on the synthesized count, placed
       count 77,087. Run 04: the macro clock pins are hung on the
       register tree after it is built and clock 48 to 114 ps ahead of
       the flops at SS, and hold repair added no cell at any macro
       input (2,057 delay cells in all, 1,503 of them on scan inputs).
       Run 08: macros clocked 57 to 82 ps ahead at SS, 1,587 delay
       cells after the tree, and hold met at every corner by the
       sign-off command after two Vt swaps of the ECO stage. Run 09:
       macro pins 81.3 ps ahead of the flops' mean at SS and 48.1 ps at
       FF with the sign-off parasitics, 1,627 delay cells, hold met
       (+1.0 ps at FF).
   * - R13
     - The read address runs about 260 um from the input register to the
       address pins at the top of the channels, and the inversion write
       data up to 250 um. Neither was in the timing table.
     - Minor
     - Both added, with one and two stages. M9 straps of both supply nets
       cross every channel, so the channel rows are fed.
     - Runs 02 and 03: the worst coefficient store path, from the
       apply input register to a macro enable, has +535.7 ps, and no
       path fails at SS with ideal clocks. Floorplan
       check: both nets' M9 straps cross every channel, and both nets
       pass ``check_power_grid``. Sign-off ir check on runs 06, 07 and
       08: static drop within 2.5 % on both rails (runs/signoff_run08.rst).
       Run 09, with each macro clock buffer between a VDD and a VSS
       strap: 0.40 % on VDD and 0.56 % on VSS (run 08: 0.73 % and
       1.47 %).
   * - S1
     - Calibration 1 completes and bank 1 is swapped in. Bank 0, now the
       shadow, still has its valid bit set, so a swap is pending again and
       the banks flip back to the old coefficients at every other frame
       start. Because a start is refused while a swap is pending, every
       later calibration is refused in automatic mode.
     - Serious
     - A fresh flag is set when the last shadow write is performed and
       cleared by a swap or a refresh start. A swap is pending only while
       the flag is set.
     - ``levels``: three calibrations in a row in automatic mode.
       ``swap``: four in automatic and manual mode. Both check the
       active bank, the output after each swap and every start.
       ``test_banks``, unit bench ``apply`` (coefficient store).
   * - S2
     - The measurement started at the first accepted pilot frame, whatever
       probe it carried. A calibration started during probe 2's frame
       stores probe 2 as column 0, so H and C come out with their columns
       rotated.
     - Serious
     - plt_first marks only the first sample of probe 0's frame. The
       measurement starts there and counts the frames of probes 1 to 3 by
       sample count. A plt_first elsewhere during a measurement sets the
       pilot framing flag and restarts it.
     - Every bench calibration starts during probe 3's frame, and
       ``probes`` during probe 0's. ``framing``: plt_first early,
       repeated, missing, late and at the expected position.
       ``test_framing``, unit bench ``ctrl`` (pilot accumulator).
   * - S3
     - A main reset forced reg_ack low asynchronously. A register master
       on clk_reg that was still running could sample the falling edge in
       its setup window, and an acknowledge could vanish in mid-cycle.
     - Moderate
     - The other domain's reset is synchronized on assertion as well as
       release. reg_ack is cleared from a clk_reg flop, so a main reset
       changes it only after clk_reg edges. An acknowledge seen in that
       window belongs to an access completed before the reset, and that
       request is withdrawn so that it is not performed again.
     - ``main_reset`` and ``both_resets``: a reset in every
       ``clk_main`` cycle of a register write, checking reg_ack and the
       value written. Unit bench ``ctrl``: reg_ack changes only at
       clk_reg edges, and 36 ns of reset suffice.

----------------------------------------------------------------------
2  Verification results
----------------------------------------------------------------------

The results of the checks named above are listed below. The bench,
coverage and mutant figures come from the sign-off command on the RTL of
commit 0e0e33c, in the whole sign-off run on flow run 19. The layout
figures come from the whole sign-off runs on flow run 19 and its
kit-update ECO (runs/run19.rst, runs/eco_run19.rst).

=====================================  ======================================
Check                                  Result
=====================================  ======================================
Sign-off bench check, 12 bench runs    All pass
Workload figures                       latency_cycles 14, refresh_cycles
                                       76,565, stall_cycles 0
Mutants caught, general                30 of 30
Mutants caught, control                18 of 20; the other two proved
                                       unobservable
Line coverage                          99.3 %
Branch coverage                        97.1 %
Floorplan check, run 19                Pass, 16 chains, die 3:2 with the
                                       notch W/4 by 2H/5
Setup and hold, run 19                 Met at SS, TT and FF in both modes
Routing, LVS, IR drop, run 19          Pass
Clock balance, run 19                  Met at SS, worst gate +19.9 ps
                                       against 30 ps (block specification,
                                       section 10.2); run 17 missed it with
                                       5 of 50 gates over 30 ps
Skew on paths under 150 ps of slack    Met, +20.4 ps worst (run 19) and
                                       +21.3 ps (ECO) against 30 ps; run 17
                                       missed it (+64.8 ps)
Kit-update ECO on run 19               SIGNOFF PASS under the frozen limits
                                       with the updated extraction; no
                                       banned cell; setup +22.9 ps at SS
=====================================  ======================================

The two surviving control mutants are proved unobservable at the
inversion engine's outputs by ``make formal-mutants`` (runs/mutants.rst).
The sign-off command still counts them as survivors, and they stay listed
as misses of its mutant bar. R1's placement rule is held by no region or
check. The plan was amended to the place that the placer chooses, and the coefficient read's
margin there is shown by the path-class reports of runs 09 and 11.
