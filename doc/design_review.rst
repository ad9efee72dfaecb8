======================================================================
Albion-OTA design review
======================================================================

The plan of the block was checked against the requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Only faults that could be shown with a failing case were kept.
Entries R1 to R13 come from the first check of the plan, and entries S1 to
S3 from a second check of the amended plan. Every entry has been settled in
the block specification or the interface specification, and the last column
names the test or run that must show the fix.

----------------------------------------------------------------------
1  Findings
----------------------------------------------------------------------

The findings, their severity and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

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
     - planned: floorplan check in CI, placement picture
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
     - planned: bench check of the first bin of every sub-band, of a
       mid-frame tgt_first and of the first frame after a swap
   * - R3
     - ifft_ready falls in cycle 100 while sample A is on the port. A port
       flop shows the fall only after edge 101, when B has replaced A, so A
       is lost, or sent twice if the logic waits.
     - Serious
     - ifft_ready drives the output register hold and the FIFO read in the
       same cycle. After its 520 ps input delay, 607 ps remain for that
       path.
     - planned: bench run with ifft_ready random in every cycle, checking
       order and count, and SS setup on the path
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
     - planned: workload latency figure, bench run with IFFT stalls
       checking that latency returns to its constant and no sample is lost
   * - R5
     - Manual swap: refresh 1 completes without a swap, refresh 2 starts,
       and a swap request at sub-band 99 of refresh 2 activates a bank that
       mixes two measurements. Also, a frame start one or two cycles after
       the last write of sub-band 255 is sent swaps before the macro has
       performed it.
     - Serious
     - Each bank has a valid bit, cleared at refresh start and set when
       the macro has performed the last write. A swap can be pending only
       while the shadow bank is valid and no refresh runs.
     - planned: bench run with a manual swap requested during a refresh,
       and with a frame start in each of the first four cycles after the
       last write
   * - R6
     - A refresh reads sub-band k at about cycle 278k. A calibration started
       with plt_first at cycle 16,384 overwrites the pilot sums of sub-bands
       77 and up before they are read. A lambda write during a refresh
       splits one bank between two regularizations.
     - Serious
     - A calibration start is accepted only while the sequencer is idle, a
       refused start sets a sticky status bit, and pilot count, pilot shift
       and lambda are copied to working registers at the start.
     - planned: bench run writing the calibration start and lambda in
       every phase, coefficients checked against the model
   * - R7
     - Bank 0 is never written after power-up, so for at least 136,704
       cycles after a calibration start with a pilot count of 4 the IFFT
       receives the target times a random matrix. A main reset alone
       selects bank 0 again after bank 1 was active.
     - Moderate
     - The valid bits of R5 reset to 0, and the columns send zero samples
       while the active bank is not valid.
     - planned: bench checks of zero output from reset to the first swap,
       and after a main reset in mid-traffic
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
     - planned: model against RTL on sub-bands 24 dB apart and over the
       whole pilot-count range, and an identity chamber giving identity
       coefficients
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
     - planned: bench transfers offered in the cycle in which each reset
       asserts, and a register request pending across each reset
   * - R10
     - The only ASAP7 flip-flop with an asynchronous reset (DFFASRHQNx1)
       has no scan version, and no SDFH cell has a reset.
     - Moderate
     - The reset synchronizer flops are left out of the chains and of the
       chain balance.
     - planned: scan check script, which lists non-scan flops and fails on
       any other
   * - R11
     - With probes separated by cyclic offsets 0, 2, 8 and 10 across a
       sub-band, a chamber delay of 4 samples leaks about -32 dB between
       probes, and 16 samples about -20 dB.
     - Moderate
     - One probe per pilot frame, so a repetition is four frames and the
       estimate has no leakage between probes.
     - planned: model test with a different delay on each path, bench
       calibration with four distinct probe channels
   * - R12
     - 1,666 timed macro inputs need 50 ps of hold at every corner against
       about 31 ps from a launching flop at FF. At two to five buffers each
       that is 3,300 to 8,300 cells, 7 to 17 % of 50,000.
     - Moderate
     - INV_LANES is set against the synthesized logic count, buffers and
       ties aside, with the placed count reported beside it. The macro
       clock pins are advanced by the tree to cut hold buffering.
     - planned: first placement and clock tree runs
   * - R13
     - The read address runs about 260 um from the input register to the
       address pins at the top of the channels, and the inversion write
       data up to 250 um. Neither was in the timing table.
     - Minor
     - Both added, with one and two stages. M9 straps of both supply nets
       cross every channel, so the channel rows are fed.
     - planned: placed timing at SS, IR-drop run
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
     - planned: bench run with three calibrations in a row in automatic
       and manual mode, checking the active bank, the output after each
       swap and that every start is accepted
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
     - planned: bench calibration started in the middle of a probe cycle,
       and plt_first early, late and repeated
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
     - planned: bench main reset asserted in each clk_reg cycle of a
       register access, checking reg_ack and the outcome of the access
