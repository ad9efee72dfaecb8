======================================================================
Albion-OTA interface specification
======================================================================

Albion-OTA takes target bins on one valid/ready link, multiplies every
bin's four-vector by the inverse chamber matrix of its sub-band and sends
the result to the IFFT on a second link. Pilot bins arrive on a third link
and are used only while a calibration measures the chamber. A four-phase
register port on its own clock holds the calibration parameters, the swap
control and the status. This document specifies what is seen at the ports
and registers. The arithmetic behind the samples is given in the block
specification ("Albion-OTA block specification", section 3), and the
reference model follows it bit for bit.

----------------------------------------------------------------------
1  Ports
----------------------------------------------------------------------

The ports of ``albion_ota`` are listed below. Budgets are input or output
delays against the named clock, counted from the mean clock arrival at the
registers. A link's budget applies to all of its ports in both directions.
Every port is driven by a BUFx2 and loaded with 4 fF.

==============  ====  =====  =======================  ========  ===========
Port            Dir   Width  Side                     Clock     Budget
==============  ====  =====  =======================  ========  ===========
``clk_main``    in    1      south, west leg          -         -
``rst_main_n``  in    1      south, west leg          async     -
``clk_reg``     in    1      north, west leg          -         -
``rst_reg_n``   in    1      north, west leg          async     -
``tgt_valid``   in    1      notch, inner vertical    clk_main  410 ps
``tgt_ready``   out   1      notch, inner vertical    clk_main  410 ps
``tgt_first``   in    1      notch, inner vertical    clk_main  410 ps
``tgt_data``    in    32     notch, inner vertical    clk_main  410 ps
``ifft_valid``  out   1      west                     clk_main  520 ps
``ifft_ready``  in    1      west                     clk_main  520 ps
``ifft_first``  out   1      west                     clk_main  520 ps
``ifft_data``   out   32     west                     clk_main  520 ps
``plt_valid``   in    1      south                    clk_main  580 ps
``plt_ready``   out   1      south                    clk_main  580 ps
``plt_first``   in    1      south                    clk_main  580 ps
``plt_data``    in    32     south                    clk_main  580 ps
``reg_req``     in    1      north, west leg          clk_reg   5 ns
``reg_ack``     out   1      north, west leg          clk_reg   5 ns
``reg_write``   in    1      north, west leg          clk_reg   5 ns
``reg_addr``    in    6      north, west leg          clk_reg   5 ns
``reg_wdata``   in    32     north, west leg          clk_reg   5 ns
``reg_rdata``   out   32     north, west leg          clk_reg   5 ns
``scan_en``     in    1      south, west leg          clk_main  shift only
``scan_in``     in    16     south, west leg          clk_main  shift only
``scan_out``    out   16     south, west leg          clk_main  shift only
==============  ====  =====  =======================  ========  ===========

``clk_main`` runs at 860.16 MHz (period 1.16257 ns) and ``clk_reg`` at
100 MHz, asynchronous to each other. The resets are asynchronous and active
low. ``scan_en`` is held at 0 in functional operation. The scan ports are
timed only in the shift mode, at 100 MHz, with half the shift period (5 ns)
as input and output delay.

----------------------------------------------------------------------
2  Target link
----------------------------------------------------------------------

A target sample is transferred at a rising edge of ``clk_main`` at which
``tgt_valid`` and ``tgt_ready`` are both high. ``tgt_data`` carries the
in-phase part in bits [31:16] and the quadrature part in bits [15:0], both
16-bit two's complement. ``tgt_first`` is read only with a transferred
sample.

A frame is 256 sub-bands of 16 bins of 4 streams, 16,384 samples sent
bin-major, so stream s of bin b of sub-band k is sample number
64k + 4b + s. ``tgt_first`` marks sample 0 of a frame. The block counts
accepted samples from the marked one, and a frame starts at the acceptance
of the sample at position 0. Gaps in ``tgt_valid`` are legal anywhere,
including inside a bin, and the count advances only on accepted samples.

``tgt_ready`` is a register. It changes only between bins, so once it is
high for stream 0 of a bin it stays high until stream 3 of that bin has
been accepted. At each edge after which no bin is partly accepted,
``tgt_ready`` takes the inverse of the backlog in the cycle before that
edge. There is a backlog while a sample waits behind the port register,
or while the port register holds a sample and ``ifft_ready`` is low. When
the IFFT stalls it therefore falls at the next bin boundary and rises
again only after the backlog has drained. With ``ifft_ready`` held high, ``tgt_ready`` never
falls after reset, so the link sustains one sample per clock.

----------------------------------------------------------------------
3  Output link
----------------------------------------------------------------------

A probe sample is transferred at a rising edge of ``clk_main`` at which
``ifft_valid`` and ``ifft_ready`` are both high. ``ifft_ready`` acts in the
same cycle, so the IFFT may lower it in any cycle and no sample is lost or
sent twice. Once ``ifft_valid`` is high, ``ifft_valid``, ``ifft_first`` and
``ifft_data`` hold their values until the transfer.

Every bin of four target samples t_0 to t_3 gives four probe samples y_0 to
y_3, sent in that order and in consecutive cycles while ``ifft_ready`` is
high. The format is that of the target link. ``ifft_first`` marks y_0 of
bin 0 of the frame started at the matching target sample. A probe sample
is

   y_i = sat16((sum over j of C[i][j] t_j + 2^10) >> 11)

for the in-phase and quadrature parts separately, where C[i][j] is the
coefficient of the sub-band with 11 fractional bits, the products are
complex and exact, and the shift is arithmetic. Saturation of a probe
sample sets no flag. While the active bank holds no complete refresh, and
while the link is unaligned after a main reset, the probe samples are zero.

The latency of a sample is the number of ``clk_main`` cycles from the edge
that accepts t_s to the edge that transfers y_s. For a bin accepted in four
consecutive cycles while ``ifft_ready`` is high, it is the same for all
samples and bins, 14 cycles in the workload run of the testbench. The
limit is 19 cycles. If a bin is accepted with gaps, stream s has a latency
of

   L + (a_3 - a_s) - (3 - s)

cycles while ``ifft_ready`` is high, where L is the constant latency and
a_s the acceptance cycle of stream s, because all outputs of a bin wait
for stream 3. Samples held in the FIFO during an IFFT stall are later by
the stall, and bins accepted after ``tgt_ready`` has risen again are back
at L. ``ifft_valid`` is high at every edge at which the oldest probe
sample not yet transferred is due, that is, at or after the edge that the
latency L or the gap formula gives for it.

----------------------------------------------------------------------
4  Pilot link
----------------------------------------------------------------------

A pilot sample is transferred at a rising edge of ``clk_main`` at which
``plt_valid`` and ``plt_ready`` are both high. ``plt_ready`` rises one
``clk_main`` edge after the main domain leaves reset (section 8.4) and
then stays high. Pilot samples use the target link's data format and frame
order, with device port r in stream position r. Samples are discarded
while no measurement runs.

During a measurement only one probe transmits in each pilot frame. A
measurement with pilot count N (section 6) is 4N frames sent back to back,
counted in accepted samples. Frame m carries probe p = m mod 4 in
repetition m div 4. ``plt_first`` marks the first sample of a frame of
probe 0 and no other sample.

The transmitted probe carries the 16-symbol training sequence of
"Training Sequence-Based Chromatic Dispersion Estimation With Ultra-Low
Sampling Rate for Optical Fiber Communication Systems" (section 2.2) across
the 16 bins of every sub-band. The quadrant q of bin b is given in the
table below, and the symbol in quadrant q is (1 + j) j^(q-1).

=========  ===============================================
Bin b      0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
=========  ===============================================
Quadrant   1  1  2  2  3  3  4  4  1  1  4  4  3  3  2  2
=========  ===============================================

The levels are defined against a path of unit gain, which delivers the
pilot sample (1 + j) j^(q-1) 4096. The chamber matrix H and the
coefficients are dimensionless on that scale.

----------------------------------------------------------------------
5  Register port
----------------------------------------------------------------------

The register port is a four-phase request/acknowledge handshake on
``clk_reg`` with a 6-bit word address and 32-bit data. The master drives
every input from a ``clk_reg`` register. The phases of one access are
listed below.

=====  ================================================================
Phase  Action
=====  ================================================================
1      Master sets ``reg_addr``, ``reg_write`` and ``reg_wdata``, and
       raises ``reg_req``. It holds all four until ``reg_ack`` is high.
2      Block performs the access and raises ``reg_ack``. For a read,
       ``reg_rdata`` is valid while ``reg_ack`` is high.
3      Master lowers ``reg_req``.
4      Block lowers ``reg_ack``. The master may start the next access
       once it has seen ``reg_ack`` low.
=====  ================================================================

The request is captured at the first ``clk_reg`` edge after the one that
raises ``reg_req``, passes a second ``clk_reg`` register at the next edge
and two ``clk_main`` flops, and the access is performed at the third
``clk_main`` edge after that second ``clk_reg`` edge, or the fourth when a
synchronizer takes an extra cycle. The register file lives in the
``clk_main`` domain. The block returns an acknowledge level that two
``clk_reg`` flops synchronize, and ``reg_rdata`` is loaded from the
main-domain read data when the synchronized acknowledge rises. Address,
write data and read data cross as data qualified by the handshake. While
both domains are out of reset, ``reg_ack`` rises at the fifth ``clk_reg``
edge after the edge that raises ``reg_req``, or the sixth when a
synchronizer takes an extra cycle, and falls as long after ``reg_req``
falls. A master must rely on the handshake only, and a testbench may treat
more than six ``clk_reg`` cycles in either direction as a failure.

A read returns the state held just before the ``clk_main`` edge at which
the access is performed. A write takes effect at that edge. A calibration start sets
phase 1 and copies LAMBDA and PILOT there too, but it reaches the pilot
link one ``clk_main`` edge later, and a swap request is armed one edge
later. A ``plt_first`` accepted at the write edge itself is therefore
discarded, and a frame whose first sample is accepted at the write edge
does not swap on that request.

----------------------------------------------------------------------
6  Register map
----------------------------------------------------------------------

The registers are listed below. Addresses are word addresses. An address
not listed reads 0 and ignores writes, and so does a write to a read-only
register.

=======  ==============  ==============  ===========  =====================
Address  Name            Access          Reset        Content
=======  ==============  ==============  ===========  =====================
0x00     ID              RO              0x414C4F54   Block identifier
0x01     CONTROL         WO, reads 0     -            Calibration start,
                                                      swap request
0x02     SWAP_MODE       RW              0x00000001   Swap control
0x03     LAMBDA          RW              0x00000040   Regularization
0x04     PILOT           RW              0x00000000   Pilot count and shift
0x05     STATUS          RO, W1C         0x00000000   Phase, banks, flags
0x06     REFRESH_TIME    RO              0x00000000   Last refresh time
=======  ==============  ==============  ===========  =====================

The fields of the writable registers are listed below. Bits not named read
0 and ignore writes.

===========  =======  ======  =================================================
Register     Bits     Reset   Function
===========  =======  ======  =================================================
CONTROL      [0]      -       Writing 1 requests a calibration start.
CONTROL      [1]      -       Writing 1 requests a manual swap.
SWAP_MODE    [0]      1       1: swap at the first frame start after a
                              refresh completes. 0: swap only on request.
LAMBDA       [15:0]   0x0040  Lambda, unsigned, in units of ``|H|^2`` with
                              16 fractional bits (0x0040 is 2^-10).
PILOT        [2:0]    0       log2 of the pilot count N (N = 1 to 128).
PILOT        [11:8]   0       Pilot shift sh (0 to 15), applied to every
                              derotated pilot component before summing.
===========  =======  ======  =================================================

LAMBDA and PILOT are copied into working registers when a calibration
start is accepted. Writes to them during a calibration are stored and read
back at once, but act only on the next calibration. SWAP_MODE acts at once.

The STATUS fields are listed below. Bits [12:8] are sticky. They are set
by the event named and cleared by writing 1 to them. When an event and a
clearing write meet in one cycle, the event wins and the bit stays set.

=======  ==============================  ======================================
Bits     Field                           Meaning
=======  ==============================  ======================================
[1:0]    Phase                           0 idle, 1 waiting for ``plt_first``,
                                         2 measuring, 3 refresh
[2]      Active bank                     Bank read by the apply engine
[3]      Bank 0 valid                    Bank 0 holds a complete refresh
[4]      Bank 1 valid                    Bank 1 holds a complete refresh
[5]      Swap pending                    A swap will happen at the next
                                         frame start
[8]      Target framing                  See section 8.2
[9]      Pilot framing                   See section 8.3
[10]     Pilot saturation                A pilot sum was saturated to 20
                                         bits. Set at the seventh
                                         ``clk_main`` edge after the
                                         acceptance of the last sample of
                                         a sub-band's 64 samples whose sum
                                         saturated.
[11]     Coefficient saturation          A coefficient or an internal word
                                         of the inversion saturated, or a
                                         pivot was not positive. Set once
                                         for each sub-band that saturates,
                                         one edge before the macro
                                         performs that sub-band's last
                                         write.
[12]     Refused start                   A calibration start was refused
=======  ==============================  ======================================

REFRESH_TIME holds the length of the last completed refresh in
``clk_main`` cycles. It counts from the first cycle of phase 3 to the
cycle that begins at the edge where the macro performs the last shadow
write, so phase 3 lasts REFRESH_TIME + 1 cycles. It does not depend on
the data. The workload run of the
testbench reads 76,565 with one inversion lane (about 299 cycles per
sub-band), against the specification's limit of 131,072.

----------------------------------------------------------------------
7  Calibration and bank swap
----------------------------------------------------------------------

A calibration measures H and writes its inverse into the shadow bank while
the apply engine keeps reading the active bank. The steps in normal
operation are listed below.

====  ==========================================  =========================
Step  Event                                       Visible in STATUS
====  ==========================================  =========================
1     LAMBDA, PILOT and SWAP_MODE are written.    -
2     CONTROL[0] is written with the sequencer    Phase 1
      idle and no swap pending.
3     A pilot sample with ``plt_first`` is        Phase 2
      accepted.
4     4N pilot frames have been accepted and      Phase 3, shadow bank
      the last sums written.                      valid cleared
5     The last shadow write is performed.         Phase 0, shadow bank
                                                  valid, swap pending if
                                                  SWAP_MODE is 1 or a swap
                                                  was requested
6     A target frame starts.                      Active bank flipped, swap
                                                  pending cleared
====  ==========================================  =========================

A swap takes effect with a frame start (section 8.2), so the whole frame
uses the new coefficients. A measurement lasts 4N x 16,384 accepted pilot samples.
Phase 3 begins at the eighth ``clk_main`` edge after the acceptance of
the last pilot sample, when the last pilot sums have been written, and the
valid bit of the shadow bank clears one edge later, when the
refresh start reaches the coefficient store. At the end of the refresh
the shadow bank becomes valid one edge before the phase returns to 0.

The block keeps a fresh flag, which is set when the last shadow write is
performed and cleared by a swap or by a refresh start. A swap request
written to CONTROL[1] is armed until the swap happens or a main reset. A
swap is pending while the flag is set, no refresh runs, and SWAP_MODE is 1
or a request is armed. A bank is therefore swapped in once after the
refresh that wrote it, and not again.

----------------------------------------------------------------------
8  Meeting requests and special cases
----------------------------------------------------------------------

The outcome of each case in which requests meet on one register,
resource or position is given below.

8.1  Registers and calibration
==============================

Register and calibration cases have the outcomes listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Calibration start in phase 0 with no swap pending
     - Accepted. LAMBDA and PILOT are copied, phase 1 follows.
   * - Calibration start in phase 0 with a swap pending
     - Refused, STATUS[12] set. In automatic mode the swap needs a target
       frame start, so starts are refused until one arrives.
   * - Calibration start in phase 1, 2 or 3
     - Refused, STATUS[12] set. The running calibration continues
       unchanged.
   * - CONTROL written with both bits set
     - Both act. The start is judged on the state before the write, and the
       request is armed.
   * - LAMBDA or PILOT written during a calibration
     - Stored and read back. The running calibration keeps the copied
       values.
   * - SWAP_MODE written while a refresh result is fresh
     - Acts at once. Setting it to 1 makes the swap pending, and setting it
       to 0 withdraws a pending swap unless a request is armed. A frame
       start accepted at the write edge uses the new value.
   * - Swap request during a refresh
     - Armed. The swap happens at the first frame start after the refresh
       completes, with the new coefficients.
   * - Swap request with no fresh result
     - Armed until the next refresh completes, then served at the first
       frame start. A second request while armed has no further effect. A
       request written at the edge that accepts the frame start of a swap
       is used up by that swap.
   * - Calibration started while a result is fresh but not pending (manual
       mode, no request)
     - Accepted. The refresh start clears the fresh flag and the shadow
       valid bit, so that result is not swapped in. A swap request, or
       SWAP_MODE set to 1, in phase 1 or 2 makes it pending before the
       refresh starts, and it is then swapped in at the next frame start.
       A frame start accepted at the edge at which phase 3 begins still
       takes that swap, and the refresh then writes the other bank.
   * - Second and later calibrations
     - Each is swapped in once. After a swap the fresh flag is clear, no
       further swap is pending, and the next start is accepted.
   * - Frame start in any cycle around the last shadow write
     - The swap uses the old bank or the complete new one, never a partly
       written bank. A frame start accepted before the edge at which the
       macro performs the last write uses the old bank, and one accepted
       at that edge or later swaps.
   * - Sticky bit cleared in the cycle of a new event
     - The bit stays set.
   * - Coefficient or pilot saturation
     - The saturated values are used and the flag is set. The bank still
       becomes valid.

8.2  Target link
================

Target framing cases have the outcomes listed below. An error sets the
target framing flag (STATUS[8]).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Samples after a main reset, before the first ``tgt_first``
     - Unaligned. The accepted samples form bins of four counted from the
       reset, each bin gives four zero probe samples, no frame starts and
       no flag is set.
   * - First ``tgt_first`` after a main reset
     - Takes position 0 without a flag. A bin that was cut short by it is
       dropped.
   * - ``tgt_first`` at position 0
     - Normal frame start.
   * - ``tgt_first`` early or repeated (position not 0)
     - Flag set. The marked sample takes position 0 and starts a frame. The
       accepted samples of a bin that it cut short give no probe samples.
   * - ``tgt_first`` late or missing (position 0 reached without it)
     - Flag set. The frame starts by count. A late mark that follows is
       then early and is handled as above.
   * - Gap inside a bin
     - Legal, no flag. The earlier streams of the bin are delayed
       (section 3).
   * - IFFT stall
     - Outputs hold. ``tgt_ready`` falls at the next bin boundary and rises
       after the backlog drains. No sample is lost, duplicated or
       reordered.
   * - ``ifft_ready`` toggling in every cycle
     - Order and count are kept. ``tgt_ready`` is low while a backlog
       exists.
   * - Swap pending at a frame start during a stall
     - The swap takes effect at the ``clk_main`` edge after the acceptance
       of the sample at position 0, whatever the output side is doing.

8.3  Pilot link
===============

Pilot framing cases have the outcomes listed below. An error sets the
pilot framing flag (STATUS[9]). Position means the count of accepted pilot
samples since the measurement started.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``plt_first`` in phase 0 or 3
     - Ignored, no flag. Samples are discarded.
   * - Samples in phase 1 before ``plt_first``
     - Discarded.
   * - ``plt_first`` in phase 1
     - The measurement starts with the marked sample as sample 0 of frame
       0, phase 2 follows.
   * - ``plt_first`` at the start of a later frame of probe 0 (position a
       multiple of 65,536)
     - Accepted without effect.
   * - Missing ``plt_first`` at a later frame of probe 0
     - No effect. Frames are counted.
   * - ``plt_first`` early, late or repeated during a measurement (position
       not a multiple of 65,536)
     - Flag set. The measurement restarts at frame 0 with the marked
       sample, and its first repetition overwrites the sums again.
   * - ``plt_first`` marking a frame of another probe
     - Not detectable when it falls on a multiple of 65,536. The pilot
       source must mark only frames of probe 0.
   * - Gaps in ``plt_valid``
     - Legal anywhere. Counts advance only on accepted samples.

8.4  Resets
===========

Each reset is asserted asynchronously and released synchronously in its
own domain, and each domain also synchronizes the other domain's reset on
assertion and release. Both resets must be held low for at least 40 ns, four ``clk_reg``
cycles, with both clocks running.
The state of each port during a reset is listed below.

==============  =====================================  =========================
Port            Main reset (``rst_main_n`` low)        Register reset
                                                       (``rst_reg_n`` low)
==============  =====================================  =========================
``tgt_ready``   Low from assertion, without waiting    Unaffected
                for a clock edge
``plt_ready``   Low from assertion                     Unaffected
``ifft_valid``  Low from the first ``clk_main`` edge   Unaffected
``reg_ack``     Low from the third ``clk_reg`` edge    Low from assertion
                after assertion, or the fourth when
                the first edge misses the pin
``reg_rdata``   Not valid while ``reg_ack`` is low     Not valid
==============  =====================================  =========================

After release, the main-domain reset synchronizer lets go two or three
``clk_main`` edges after ``rst_main_n`` rises, and ``tgt_ready`` and
``plt_ready`` rise one edge later. The first transfer can be accepted at
the edge after that. Accesses that meet a reset have the outcomes listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Main reset during target traffic
     - Samples in the pipeline and FIFO are discarded. A transfer at the
       first ``clk_main`` edge after assertion carries the sample that was
       on the port. The link is unaligned after release.
   * - Main reset during a calibration or refresh
     - The calibration is aborted, and both bank valid bits, the fresh
       flag, the armed request and the sticky flags are cleared. Registers
       return to their reset values. Probe samples are zero until a new
       refresh has been swapped in.
   * - Main reset during a register access, ``reg_ack`` seen high before
       it falls
     - The access was performed before the reset and is not performed
       again. A read returns the value read then. A write then returns to its reset value with the rest of the
       register file, and a calibration that it started is aborted.
   * - Main reset during a register access, ``reg_ack`` not yet seen
     - The access is performed after both domains have left reset, even if
       it was also performed before. A start or a write therefore acts on
       the reset register file.
   * - Request raised during a main reset or just after it
     - Answered after both domains have left reset.
   * - Register reset during a register access
     - The access is performed once or not at all, and not after the third
       ``clk_main`` edge after ``rst_reg_n`` falls. The master reads back
       what it needs.
   * - Register reset during a calibration or traffic
     - No effect. Register contents, calibration and links are unaffected.
   * - Request raised in the first ``clk_reg`` cycle after the register
       reset is released
     - Handled normally.
   * - Sample offered in the first cycle after ``tgt_ready`` rises
     - Accepted. With ``tgt_first`` it aligns the link, without it the
       sample gives a zero probe sample.
   * - Both resets together
     - The main reset outcomes apply, and the register port starts idle.

----------------------------------------------------------------------
9  Views for integration
----------------------------------------------------------------------

``make handoff`` writes the views of a signed-off block to
``build/handoff``. It reads a final database and the output of the
sign-off command on that database, and rebuilds neither, so the flow, the
kit-update ECO and the sign-off command must have run first. The views are
handed over from the ECO's database and the sign-off of the ECO
configuration. Each source is named by a make variable, as listed in the
table below, and the frozen block's views can be written by setting the
variables to the flow's final database and its sign-off output.

====================  ======================================  ========================================
Variable              Source                                  Default
====================  ======================================  ========================================
``HANDOFF_ODB``       Final database                          ``build/eco/eco_signoff.odb``
``HANDOFF_V``         Final netlist                           ``build/eco/eco_signoff.v``
``HANDOFF_GDS``       Final layout                            ``build/eco/eco_signoff.gds``
``HANDOFF_REPORTS``   Output folder of the sign-off command   ``build/signoff/albion_ota_eco``
``HANDOFF_SPEF_DIR``  Sign-off parasitics ``SS.spef``,        ``build/signoff/albion_ota_eco/parasitics``
                      ``TT.spef`` and ``FF.spef``
``HANDOFF_DIR``       Folder of the views                     ``build/handoff``
====================  ======================================  ========================================

A view is written again when the content of one of its sources changes or
a variable names another file. The views are listed in the table below.

=================================  ==================================================
File                               Contents
=================================  ==================================================
``albion_ota.lef``                 Abstract of the L outline (section 9.1)
``albion_ota.gds``                 Layout, cells as instances, the 13 macros as
                                   empty cells of the kit's fakeram_256x128
``albion_ota.v``                   Final netlist with scan
``albion_ota_SS.lib``              Timing model at the slow corner
``albion_ota_TT.lib``              Timing model at the typical corner
``albion_ota_FF.lib``              Timing model at the fast corner
``albion_ota_SS.spef``             Sign-off parasitics at the slow corner
``albion_ota_TT.spef``             Sign-off parasitics at the typical corner
``albion_ota_FF.spef``             Sign-off parasitics at the fast corner
``albion_ota_func.sdc``            Constraints of the functional mode
``albion_ota_shift.sdc``           Constraints of the scan shift mode
``albion_ota_func_setup_SS.rpt``   Sign-off setup paths of the functional mode at SS
``albion_ota_func_hold_FF.rpt``    Sign-off hold paths of the functional mode at FF
``albion_ota_shift_setup_SS.rpt``  Sign-off setup paths of the shift mode at SS
``albion_ota_shift_hold_FF.rpt``   Sign-off hold paths of the shift mode at FF
``albion_ota_ir_VDD.rpt``          Sign-off static drop summary of VDD
``albion_ota_ir_VSS.rpt``          Sign-off static drop summary of VSS
``README.txt``                     The views, their sources and the sign-off
                                   figures, with the estimates of section 9.3
                                   marked
=================================  ==================================================

9.1  Abstract
=============

The abstract is written from the final database as a macro of class
BLOCK. Its origin is the south-west corner of the die and its size the
bounding box, 299.592 um by 199.728 um. The symmetry is X and Y, which
allows the orientations R0, MX, MY and R180 ("Albion-OTA integration
notes", section 5). A rotation by 90 degrees is not allowed, because it
would turn the straps and the pin layers across their preferred
direction. The contents of each layer are listed in the table below.

==========  =========================================================
Layer       Contents
==========  =========================================================
M1 to M3    Obstruction over the two rectangles of the L
M4 to M6    Signal pins as placed in the database, and obstruction
            over the two rectangles of the L
M7          Obstruction over the two rectangles of the L
M8          VDD and VSS pins on every M8 strap, and obstruction over
            the rest of the L
M9          VDD and VSS pins on every M9 strap, and nothing else
Pad         Nothing
==========  =========================================================

Nothing of the block is placed in the notch. Signals use M1 to M7 and the
supplies M8 and M9. M8 also carries the via-stack pads of the rails
between its straps, so it is obstructed wherever it is not a strap. M9
carries the straps only, so the chip may route over the block on M9
between them. The signal pins lie within the obstruction of their layer,
as in the kit's abstract of the SRAM, and are reached from outside the
die. ``clk_main`` and ``clk_reg`` are clock pins. The supply pins have
direction INOUT and no abutment shape, because the straps stop short of
the die edge.

The abstract is read back after the technology LEF in a separate OpenROAD
session and compared with the database, and ``make handoff`` fails on a
warning of the reader or on any of the following:

- a pin that is missing, added, or differs in direction, use, layer or
  rectangle,
- a supply shape of the database that lies on no strap of the abstract,
- an obstruction that leaves the L, overlaps a pin, or leaves part of M1
  to M8 in the L uncovered,
- an obstruction on M9 or Pad, or a shape of the database on M9 or Pad
  that is not a supply strap.

9.2  Timing models and constraints
==================================

Each timing model is written in a session of its own, with only that
corner's libraries and that corner's sign-off parasitics loaded, because
with several corners loaded the fast model takes the slow clock-to-output
delay. The functional constraints are read without their driving cell on
the inputs, so that the driver of the integrating level is not counted
twice.

The project's constraints take the reference register of the port
budgets from a procedure of the sign-off command. The handed-off
constraints are written out by OpenROAD from a session that read the
database, the TT libraries, the TT parasitics and the constraints of the
mode. Every port budget is then referred to the clock pin of the register
nearest the mean clock arrival at TT, as the sign-off command chooses it
at TT, and the file is read without the sign-off command. Its times are
in ps, and it keeps the driving cell and the load of sign-off.

The kit's clock gates carry a condition on their clock arc that stops the
rising clock at every gate while ``scan_en`` is held at 1. Every session
of the hand-off reads the sequential libraries with that condition
removed, as the sign-off command does, so that the registers behind the
clock gates keep their clock in the shift mode.

9.3  Estimates
==============

The SRAM has only a typical timing view and an abstract without layout.
The figures of the views that rest on them are estimates, as listed in
the table below.

====================================  ==================================================
Figure                                Rests on
====================================  ==================================================
Macro timing in the timing models     The typical Liberty of fakeram_256x128, used at
and the timing reports                every corner with a 10 % derate
Power                                 The macro's Liberty power plus 3 mW per macro
Static drop in the IR reports         That power
====================================  ==================================================
