======================================================================
Albion-OTA block specification
======================================================================

----------------------------------------------------------------------
1  Function
----------------------------------------------------------------------

Albion-OTA is the chamber-inversion and apply engine of a radiated
two-stage MIMO emulator. Four probes radiate into a chamber, and the device
under test receives them on four antenna ports. The block measures the 4x4
chamber matrix H (device port r, probe p) of each of 256 sub-bands from
pilot bins, computes the regularized least-squares inverse

   C = (H^H H + lambda I)^-1 H^H

and multiplies every target bin's four-vector t by the C of its sub-band.
The probes then radiate y = C t, and the device sees the target channel.

The block is one flat level, ``albion_ota``, on ASAP7 with 13
fakeram_256x128 macros. The baseband chip places two copies, one per
carrier. The main clock runs at 860.16 MHz, four times the 215.04 MSa/s
stream rate, so the target, output and pilot links each carry one sample
per clock. A frame is 256 sub-bands of 16 bins of 4 streams, 16,384 samples
in bin-major order, and a sub-band is 64 consecutive samples.

The apply pipeline never stalls, and target traffic continues while a
calibration runs. A register write starts the calibration. The pilot
source then sends 4N pilot frames with one probe active in each, the pilot
sums are inverted sub-band by sub-band into the shadow coefficient bank,
and the banks swap at the next target frame start.
The behaviour at the ports and registers is specified in the "Albion-OTA
interface specification".

----------------------------------------------------------------------
2  Units and pipeline
----------------------------------------------------------------------

2.1  Units
==========

The block contains the six units listed below. Their planned and
synthesized cell counts are compared in section 13.

=================  ==================================================
Unit               Function
=================  ==================================================
``apply``          Target framing, four complex MAC columns, output
                   serializer, output FIFO, ready register
``coef_store``     Eight coefficient macros in two banks, bank
                   multiplexers, capture registers, write register
``pilot_acc``      Pilot derotation, running sums, read-modify-write
                   of the pilot store
``pilot_store``    Five pilot macros
``inv``            Inversion engine with ``INV_LANES`` complex MAC
                   lanes, a reciprocal unit and a register file
``regs``           Register port, clock crossing, register file,
                   calibration sequencer, reset synchronizers
=================  ==================================================

2.2  Apply engine
=================

The engine accumulates column by column. When stream j of a bin arrives,
each of the four columns i multiplies t_j by C[i][j] and adds the product
to its accumulator, so after stream 3 column i holds y_i. Column i needs
only row i of C, which is the content of coefficient macro row i, and it is
placed below the channel of that row (section 9). A column contains one
complex multiplier of four real 16x14 multipliers, so the engine has 16.

The coefficient row of a sub-band is read in the cycle after its first
sample is accepted, and it meets that sample at the multipliers without a
prefetch. The steps are listed below, with E0 the edge that accepts the
sample.

=====  ==============================================  ===================
Edge   Coefficient path                                Sample path
=====  ==============================================  ===================
E0     Read enable, address and frame start are        Input register
       decoded from the input register
E1     Macro latches the address                       Broadcast stage 1
E2     Row passes the bank multiplexer into the        Broadcast stage 2
       channel capture register
E3     Row enters the column operand register          Broadcast stage 3
=====  ==============================================  ===================

The read is started by each sample at bin 0, stream 0 of a sub-band,
including a sample marked ``tgt_first`` at any position, and a pending swap
takes effect for the read that starts a frame. The latency therefore does
not depend on where a frame starts.

The latency of stream s runs from its acceptance to the transfer of y_s.
All outputs of a bin wait for stream 3, and y_s leaves s cycles after
y_0, so each stream sees the same count. The stages are listed below. The
engine is built with exactly these stages, and the workload run of the
testbench measures a latency of 14 cycles.

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
Input register                                         1
Wait for stream 3 (3 - s) and output position (s)      3
Broadcast to the columns                               3
Multiply (partial products, compression, final add)    3
Accumulate                                             1
Round and saturate                                     1
Serializer                                             1
Port register                                          1
Total                                                  14
=====================================================  ======

The limit is 19, and the five spare cycles are kept for stages that placed
timing may call for. Run 03 met setup at SS after placement, with ideal
clocks, without them. Any stage added to the path adds one cycle to the
latency and one sample to the FIFO below.

The serializer writes y_0 to y_3 into the output FIFO, whose head is the
port register. ``ifft_ready`` controls the port register load and the FIFO
read in the same cycle. The FIFO reports a backlog when it holds a sample
or when the port register is refused, and the ready register takes the
inverted backlog only at a bin boundary. The stall is therefore seen at the
edge where the first transfer is refused, and ``tgt_ready`` stays high for
up to four more samples, to the end of the current bin. With L samples
accepted before that edge, the FIFO and the port register must together
hold L + 4 samples, 18 at the latency of 14, so the FIFO has 17 entries.
The unit bench of the apply engine fills it to that depth.

The columns send zero samples while the coefficient store reports that the
active bank is not valid, and while the target link is unaligned after a
main reset.

2.3  Coefficient store and bank swap
====================================

The eight macros form bank 0 and bank 1 of four rows each. The active bank
is only read by ``apply`` and the shadow bank is only written by ``inv``,
so no macro ever sees two accesses in one cycle. Each row pair shares a
channel that holds the bank multiplexer, the capture register, and the
address, enable and write-data drivers of both macros. The write data from
``inv`` are registered once in the coefficient store before the macro pins,
so the macro performs a write one cycle after ``inv`` sends it.

The swap state is held in the registers listed below.

==============  =====================================  ==============================
State           Set by                                 Cleared by
==============  =====================================  ==============================
valid[b]        Last shadow write performed            Refresh start (shadow bank
                (shadow bank)                          after a swap at the same
                                                       edge), main reset
fresh           Last shadow write performed            Swap, refresh start, main
                                                       reset
swap_armed      Swap request written                   Swap, main reset
active bank     Swap (toggles)                         Main reset (bank 0)
==============  =====================================  ==============================

A swap is pending while fresh is set, no refresh runs, and either automatic
swap is selected or a request is armed. Fresh implies that the shadow bank
is valid. A swap happens at a frame start while a swap is pending. If
``inv`` sends the last write in cycle c, the write register takes it at
edge c+1 and the macro performs it at edge c+2, where valid and fresh are
set. A frame-start read in cycle c or c+1 therefore uses the old bank, and
one from cycle c+2 on swaps. A
calibration start is refused unless the sequencer is idle and no swap is
pending, so a refresh cannot write a bank that is about to become active.
A swap request in phase 1 or 2 can still be pending when the refresh
starts. A frame start that reaches the store at that edge swaps, and the
refresh start then clears the bank that the swap made the shadow bank.

2.4  Pilot accumulator and pilot store
======================================

The probes are measured one at a time, so the estimate has no leakage
between probes whatever the chamber delay. In pilot frame m only probe
p = m mod 4 transmits, and a repetition is four frames. The transmitted
probe carries the 16-symbol training sequence of "Training Sequence-Based
Chromatic Dispersion Estimation With Ultra-Low Sampling Rate for Optical
Fiber Communication Systems" (section 2.2) across the 16 bins of every
sub-band. The quadrant of each bin is given in the interface
specification, section 4.

Each pilot sample of device port r is derotated by j^-(q-1), shifted and
added to the window sum of port r. At the end of a sub-band (64 samples)
the four window sums move to a holding register, the 640-bit word of the
sub-band is read from the pilot store, the four entries of probe p are
replaced (first repetition) or added to (later repetitions), and the word
is written back. This is one read and one write per 64 accepted samples.
The whole word is always written, because entries cross macro boundaries
(section 4).

A measurement starts at the first ``plt_first`` accepted after the
calibration start, and frames are then counted in accepted samples. A
``plt_first`` during a measurement at a count that is not a multiple of
65,536 (four frames) sets the pilot framing flag and restarts the
measurement at frame 0. The pilot store is read by ``inv`` only after the
measurement has ended, so the store selects its port by enable.

2.5  Inversion engine
=====================

For each sub-band k the engine reads pilot word k once for each of its 16
entries and registers only the selected 40 bits. The raw sums are loaded
into the right half of a 4x8 complex register file, and the common
exponent e is taken from them as they pass. A second pass reads them back,
normalizes them into A and stores A^H. The engine then forms the Gram
matrix G = A^H A + lambda' I in the left half and runs Gauss-Jordan
elimination on [G | A^H]. G is Hermitian and positive definite, so each
pivot is real and positive and the reciprocal unit divides by a real
number. After the fourth pivot the right half holds X = G^-1 A^H, which the
format step turns into C. The four rows are written to the shadow bank,
rows 0 to 3 of sub-band 0 first and row 3 of sub-band 255 last.

The register file holds 32 complex entries of 24-bit I and Q, each with
its own clock gate, and has two read ports, one for the factor and one for
the value of an operation. The MAC lane executes Gram terms, pivot-row
scaling and elimination. It computes the real part of a complex operation
in a first pass and the imaginary part in a second, and each pass is one
sum of two real 24-bit products formed by four 24x12 multipliers. A lane
therefore accepts an operation every other cycle. A scoreboard of writes
in flight keeps the operations in order, so the result does not depend on
timing or on ``INV_LANES``. The reciprocal unit produces one quotient bit
per cycle. The block is built with one lane (section 13).

The cycle count of one sub-band with one lane is derived below. The Gram
matrix has 10 distinct entries of 4 complex products each. Pivot step m
updates columns m+1 to 7 in all four rows, which is 4 (7 - m) operations
and 88 over the four steps. Every operation takes two cycles.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
Fetch of the raw sums (16 reads), overlapped with the format and    18
writes of the previous sub-band
Exponent and normalization                                          18
Gram terms (10 entries of 4)                                        80
Elimination (28 + 24 + 20 + 16)                                     176
Stalls and pipeline drain, on average                               7
Total per sub-band                                                  299
==================================================================  ======

The lane needs seven cycles from the issue of an operation to a readable
result, and the reciprocal 25 cycles from the pivot write (one to capture,
one to normalize and 23 quotient bits). The pivot loop (reciprocal,
scaling of M[m][m+1] and update of M[m+1][m+1]) is therefore 39 cycles,
and with one lane it is hidden behind the remaining elimination operations
of each step. The last coefficient write is sent 76,563 cycles after the
refresh start (299.1 per sub-band), and REFRESH_TIME, which ends two cycles
later when the macro has performed that write, reads 76,565 in the
workload run of the testbench. The limit of 131,072 cycles allows 512 per
sub-band and does not change with ``INV_LANES``, and the refresh uses 58 %
of it. With two lanes a sub-band takes about 215 cycles, because the pivot
loop then causes most of the stalls.

2.6  Register port and calibration sequencer
============================================

The register file lives in the main domain. A request on ``clk_reg`` is
captured by port registers, passed to the main domain through a two-flop
synchronizer, performed at a ``clk_main`` edge and answered by an
acknowledge level that two ``clk_reg`` flops synchronize into the
``reg_ack`` register. Address, direction and write data are held by the
request and read directly in the main domain. The read data are loaded
into ``reg_rdata`` when the synchronized acknowledge rises. A request whose
acknowledge was seen and then cleared by a main reset is withdrawn, so it
is not performed a second time after the reset.

The sequencer phases are listed below.

=====  ====================  =====================================  =================
Phase  Name                  Entered on                             Output
=====  ====================  =====================================  =================
0      Idle                  Reset, refresh done                    -
1      Waiting               Calibration start accepted             Measurement start
2      Measuring             Measurement begun at ``plt_first``     -
3      Refresh               Last pilot sums written                Refresh start
=====  ====================  =====================================  =================

REFRESH_TIME measures each completed refresh, as defined in the interface
specification, section 6.

----------------------------------------------------------------------
3  Number formats
----------------------------------------------------------------------

3.1  Samples and scale
======================

Link samples hold 16-bit two's complement I and Q parts. Target and
output samples share the same LSB, so C is dimensionless. Pilot levels are
fixed by the sample that a path of unit gain delivers (interface
specification, section 4), which has parts of 4096, so H is dimensionless
too. A pilot sample fits 16 bits when each path gain satisfies
abs(H) <= 32767 / (4096 sqrt 2) = 5.66.

3.2  Pilot sums
===============

The widths of the pilot path are listed below. Derotation by j^-(q-1)
maps (I, Q) to (I, Q), (Q, -I), (-I, -Q) and (-Q, I) for q = 1 to 4.

========================  =======  ================================================
Quantity                  Bits     Derivation
========================  =======  ================================================
Pilot sample              16       Link format
Derotated sample          17       Negating -2^15 gives +2^15
Shifted sample            17       Arithmetic shift right by sh (floor)
Window sum, per port      21       16 bins of at most 2^15 reach 2^19
Stored sum S[r][p]        20       Saturating, sat20(W) then sat20(S + W)
========================  =======  ================================================

With pilot count N = 2^log2n and shift sh, a clean measurement gives

   S = k (1 + j) 4096 H,   k = 16 N 2^-sh

because 16 bins per repetition add coherently after derotation. The larger
part of (1 + j) H is at most sqrt 2 abs(H), so no sum saturates while

   N abs(H)max 2^-sh <= (2^19 - 1) / (16 x 4096 x sqrt 2) = 5.66

The shift should be the smallest that meets this, because each floor
costs up to one shifted LSB per part. For abs(H)max = 1 the smallest shift
is 0 for log2n up to 2 and log2n - 2 above, so 5 for N = 128. Any
saturation sets the pilot saturation flag.

3.3  Inversion engine
=====================

The inversion engine is bit-exact to its reference model
(``invert_subband`` in model/inv.py), which also fixes the order of every
rounding. Normalization gives A = S 2^-(e+17), so with d = log2n - sh - e
and c = 2^(d-1)

   A = c (1 + j) H,   lambda' = 2 c^2 lambda,   C = c (1 + j) X

Because abs(1 + j)^2 = 2, the regularized inverse of A is (1 - j) C / (2c).
Both factors are powers of two, so undoing them is a shift, and the
regularization does not depend on the level of the sub-band. The formats
are listed below, each for the I and Q parts.

==============================  =========  ====  ======================  ==================================
Quantity                        Bits       Frac  Range                   Note
==============================  =========  ====  ======================  ==================================
Pilot sum S                     20         0     -2^19 to 2^19 - 1       Section 3.2
Exponent e                      6, signed  -     -17 to 2                Bit length of the largest
                                                                         one's-complement magnitude,
                                                                         minus 17
Normalized A                    18         17    -1 to 1                 Exact shift of S
Right half (A^H, then X)        24         17    -64 to 64               All rows
Gram accumulator                40         34    Below 2^39              Starts at 2^14 for rounding
G, rows not yet pivoted         24         19    -16 to 16               Accumulator shifted right by 15
Pivoted rows, left half         24         16    -128 to 128             Ratios to the pivot
Pivot reciprocal R              23, uns.   -     2^22 to 2^23 - 1        Mantissa, with shift z
Lambda register                 16, uns.   16    0 to 1 - 2^-16          Units of ``|H|^2``
Lambda in Gram units            22, uns.   19    0 to 2^22 - 1           Capped (section 3.5)
Coefficient C                   14         11    -4 to 4 - 2^-11         Section 3.4
==============================  =========  ====  ======================  ==================================

The Gram matrix cannot saturate. Each diagonal entry of A^H A is at most 8
(2^22 at 19 fractional bits), and the scaled lambda is capped at 2^22 - 1,
so the sum stays below 2^23. Off-diagonal entries are bounded by the
diagonal.

The operations are listed below, with M the 4x8 register file (columns 0
to 3 the left half, 4 to 7 the right half). Rounding adds half an LSB and
shifts right arithmetically, so round(x, s) = (x + 2^(s-1)) >> s. Each 24-bit
result saturates, and any saturation sets the coefficient saturation flag
of the refresh.

=====================================  ============================================================
Operation                              Result
=====================================  ============================================================
Gram entry (p, q), p <= q, in the      Sum over r of A^H[p][r] conj(A^H[q][r]) plus 2^14, plus
order (0,0) (0,1) (0,2) (0,3) (1,1)    lambda_g 2^15 when p = q, shifted right by 15. The entry
(1,2) (1,3) (2,2) (2,3) (3,3)          (q, p) is its conjugate.
Lambda in Gram units                   lambda_g = min(floor(LAMBDA 2^(2d+2)), 2^22 - 1)
Reciprocal of step m                   Pivot = Re M[m][m]. A pivot of 0 or below is replaced by 1
                                       and sets the flag. z = 22 - (bit length of pivot - 1),
                                       R = floor((2^45 - 1) / (pivot 2^z))
Scale row m, columns m+1 to 7          M[m][c] = sat24(round(M[m][c] R, s)), s = 29 - z for
                                       c < 4 and 26 - z for c >= 4
Eliminate rows i other than m,         M[i][c] = sat24(M[i][c] - round(M[i][m] M[m][c], s)),
columns m+1 to 7                       s = 19 for i > m and c >= 4, else 16
Format, row i, column j                t = (1 + j) M[i][4+j], u = d - 7, C = sat14(t 2^u) for
                                       u >= 0, sat14(round(t, -u)) for u < 0
=====================================  ============================================================

Column m of the left half is not written back in step m, because it is not
read again. The format shift u lies between -24 and 17, and left shifts
beyond 14 give the same saturated result, so the RTL caps them at 14. The
coefficient saturation flag is set by a saturated coefficient, a saturated
elimination word or a pivot that is not positive.

3.4  Coefficients and apply datapath
====================================

Each coefficient part is 14-bit two's complement with F = 11 fractional
bits, so it spans -4 to 4 - 2^-11 with an LSB of 2^-11. The widths of the
apply datapath are listed below. All stages are exact up to the rounding,
so the result depends only on C and t.

============================  =====  =============================================
Quantity                      Bits   Derivation
============================  =====  =============================================
Real product t x C            30     (-2^15)(-2^13) = 2^28 needs 30 bits
Complex product part          31     Sum of two real products
Sum over four streams         33     Eight products reach 2^31
Rounded                       22     Add 2^10, shift right by 11
Probe sample                  16     Saturated, no flag
============================  =====  =============================================

3.5  Operating range
====================

With the singular values sigma of H, the regularized inverse has singular
values sigma / (sigma^2 + lambda). Each coefficient part is bounded by the
largest of them, which is 1/sigma_min without regularization and at most
1 / (2 sqrt lambda) with it. The ranges in which nothing saturates are
listed below, with g the largest singular value of H and kappa the
condition number g / sigma_min.

=======================  ==============================================  ================
Quantity                 Range without saturation                        Limited by
=======================  ==============================================  ================
Path gain                abs(H) <= 5.66 on every path                    Pilot link
Pilot count and shift    N abs(H)max 2^-sh <= 5.66, log2n 0 to 7         Pilot sums
Smallest singular value  sigma_min > 1/4 at lambda = 0 (0.3 leaves       Coefficients
                         margin for rounding)
Condition number         kappa <= 30                                     Inversion words
Lambda, lower            lambda > 1/64 (LAMBDA above 0x0400) keeps       Coefficients
                         every coefficient below 4 whatever H
Lambda, upper            lambda <= 4 abs(H)max^2                         Lambda cap
=======================  ==============================================  ================

For a chamber of unit gain the coefficient bound allows a condition number
up to 4, and up to 4g in general. Since g is at most 5.66, the coefficient
bound is reached first when lambda is 0, and the internal limit of 30
matters only when regularization allows larger condition numbers. The
reset value of lambda (2^-10) regularizes only modes below about -30 dB.
Above the upper lambda bound the engine caps the scaled lambda without a
flag, so the coefficients no longer follow the requested regularization.
The cap can act only for a weak chamber, with abs(H)max below 0.5.

The accuracy of the reference model against the exact inverse of the same
pilot sums is listed below, as the worst error of any coefficient part over
2,048 random chambers per line, 1,024 each with sigma_min of 0.3 and 1.0,
one pilot frame and the smallest shift that keeps the pilot sums within
20 bits (tests/model/accuracy_table.py, seed 1; the RTL is bit-exact to
the model).

================  ==========  ==============  =============
Condition number  lambda = 0  lambda = 2^-10  lambda = 2^-4
================  ==========  ==============  =============
1                 0.59 LSB    0.60 LSB        0.56 LSB
3                 0.63 LSB    0.64 LSB        0.58 LSB
10                1.62 LSB    1.66 LSB        0.87 LSB
30                12.20 LSB   10.38 LSB       3.53 LSB
100               688.26 LSB  1116.30 LSB     73.85 LSB
================  ==========  ==============  =============

Up to a condition number of 10 the result is within 2.5 LSB; seeds 2 and
3 of the same script gave at most 1.75 LSB there. Up to 30 the error
grows about with the square of the condition number, because G squares
it, and a lambda near sigma_min^2 keeps it small. A condition number of 100
lies outside the range of the inversion words (kappa <= 30 above). An identity
chamber, with S = 2^(16 + log2n - sh) (1 + j) on the diagonal and
16 + log2n - sh <= 18, gives 2048 on the diagonal of C and zero elsewhere
for LAMBDA of 0 and 1. Two sub-bands whose sums differ by a factor of 16
(24 dB) have exact inverses 16 apart at lambda = 0, and the model is within
0.52 LSB of both.

----------------------------------------------------------------------
4  Memories and word layouts
----------------------------------------------------------------------

The 13 macros are listed below. All are fakeram_256x128 behind the
``sram_256x128`` wrapper, with 256 words of 128 bits.

==============================  ===========  ====================================
Instance                        Unit         Content of word k
==============================  ===========  ====================================
``u_coef_store/u_bank0_row0``   coef_store   Bank 0, row 0 of C, sub-band k
``u_coef_store/u_bank0_row1``   coef_store   Bank 0, row 1
``u_coef_store/u_bank0_row2``   coef_store   Bank 0, row 2
``u_coef_store/u_bank0_row3``   coef_store   Bank 0, row 3
``u_coef_store/u_bank1_row0``   coef_store   Bank 1, row 0
``u_coef_store/u_bank1_row1``   coef_store   Bank 1, row 1
``u_coef_store/u_bank1_row2``   coef_store   Bank 1, row 2
``u_coef_store/u_bank1_row3``   coef_store   Bank 1, row 3
``u_pilot_store/u_pilot0``      pilot_store  Bits [127:0] of pilot word k
``u_pilot_store/u_pilot1``      pilot_store  Bits [255:128]
``u_pilot_store/u_pilot2``      pilot_store  Bits [383:256]
``u_pilot_store/u_pilot3``      pilot_store  Bits [511:384]
``u_pilot_store/u_pilot4``      pilot_store  Bits [639:512]
==============================  ===========  ====================================

The coefficient word of row i and sub-band k is laid out as below. Each
28-bit value holds I in its upper 14 bits and Q in its lower 14 bits.

=============  ========
Bits           Content
=============  ========
[27:0]         C[i][0]
[55:28]        C[i][1]
[83:56]        C[i][2]
[111:84]       C[i][3]
[127:112]      Zero
=============  ========

The pilot word of sub-band k holds the 16 sums S[r][p] as entries
n = 4r + p of 40 bits, entry n at bits [40n+39 : 40n] with I in the upper
20 bits and Q in the lower 20. Entries 3, 6, 9 and 12 cross from one macro
into the next (entry 3 is bits [159:120]), which is why the whole word is
read and written.

The read data of a macro are valid only in the cycle after a read, because
the kit model drives unknown data while the enable is low. The kit model
ORs a write into the old word. The project's simulation model of the macro
writes correctly and reads before writing.

----------------------------------------------------------------------
5  Clocks
----------------------------------------------------------------------

The block has two clocks and no generated clock. They are listed below.

=============  ============  ============  ========================================
Clock          Function      Shift         Domain
=============  ============  ============  ========================================
``clk_main``   1.16257 ns    10 ns         All units, register file, main side of
                                           the register port
``clk_reg``    10 ns         10 ns         Register port registers, acknowledge
                                           synchronizer, ``reg_rdata``
=============  ============  ============  ========================================

The two clocks are asynchronous. They meet only at the signals listed
below.

====================================  ===========  ================================
Signal                                Direction    Method
====================================  ===========  ================================
``rst_main_n``                        into reg     Two-flop synchronizer
``rst_reg_n``                         into main    Two-flop synchronizer
Request                               into main    Two-flop synchronizer
Address, direction, write data        into main    Held by the request
Acknowledge                           into reg     Two-flop synchronizer
Read data                             into reg     Loaded on the synchronized
                                                   acknowledge
====================================  ===========  ================================

These paths carry a maximum delay of one ``clk_main`` period with clock
latency ignored, and no hold check. The qualified data are stable for at
least two ``clk_main`` cycles before they are used, so one period bounds
their skew with margin.

Clock gates are integrated clock-gating cells behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_en``. They gate the channel
capture registers, the column operand registers, the inversion register
file, the pilot holding register and the register file. The enables come
from a register or simple logic of the same clock, because the cell latches
them while the clock is low.

----------------------------------------------------------------------
6  Resets
----------------------------------------------------------------------

Each reset pin is asserted asynchronously and released synchronously by a
reset synchronizer in its own domain, and is also sampled as a level by a
two-flop synchronizer in the other domain. The four reset signals are
listed below. All other flops use a synchronous reset, and datapath
registers have none.

===================  ===========  ==============  ===============================
Signal               Clock        Source          Resets
===================  ===========  ==============  ===============================
``main_rst_n``       clk_main     ``reset_sync``  Every main-domain unit
``reg_rst_n``        clk_reg      ``reset_sync``  Register port, clk_reg side
``main_regrst_n``    clk_main     ``sync_2ff``    Register port, main side
``reg_mainrst_n``    clk_reg      ``sync_2ff``    Acknowledge and request state
===================  ===========  ==============  ===============================

A main reset alone returns every main-domain control register to its reset
value. The apply pipeline and FIFO empty, both bank valid bits clear, so
the outputs are zero until a refresh has been swapped in, a calibration is
aborted, the register file returns to its defaults and the sticky flags
clear. ``tgt_ready`` and ``plt_ready`` are forced low as the reset asserts.
The register side clears ``reg_ack`` through ``reg_mainrst_n`` at the third
``clk_reg`` edge after assertion, or the fourth when the first edge misses
the pin, and a pending request is answered only after both domains are out
of reset.

A register reset alone clears only the handshake state of the register
port in both domains (``reg_ack``, the port registers, the main-side
request synchronizer and the access state). Register contents, calibration
and traffic are unaffected.

The minimum length of each reset is derived from the longest chain of
edges that it must drive. A main reset reaches the ``clk_reg`` side through
``reg_mainrst_n``. The first ``clk_reg`` edge after assertion may miss the
pin, the next two carry it through the synchronizer, and a fourth clears
``reg_ack`` and withdraws a request that had already been acknowledged.
The withdrawal must be registered before the main domain leaves reset, or
the main side would perform that request a second time. All four edges
fall within the reset only if it lasts four ``clk_reg`` periods (40 ns).
The main domain itself needs one ``clk_main`` edge with ``main_rst_n`` low
for the pipeline valid bits, FIFO pointers and state machines, which the
synchronizer's two-edge release already provides. A register reset needs four ``clk_main`` edges on the
main side by the same count, and the same 40 ns is used for it so that one
rule covers both. The resulting minimum lengths are listed below, with
both clocks running.

==============  ===================================
Reset           Minimum length
==============  ===================================
``rst_main_n``  40 ns, four ``clk_reg`` cycles
``rst_reg_n``   40 ns, four ``clk_reg`` cycles
==============  ===================================

The unit bench of the register port fails with a main reset of 30 to
34 ns and passes from 36 ns, so the 40 ns rule keeps 4 ns of margin.

----------------------------------------------------------------------
7  Modes
----------------------------------------------------------------------

The block has the two modes listed below. Both use the same uncertainty of
35 ps for setup and 8 ps for hold.

=========  ============  ===========  ===========  ===========================
Mode       ``clk_main``  ``clk_reg``  ``scan_en``  Timed
=========  ============  ===========  ===========  ===========================
``func``   1.16257 ns    10 ns        0            Functional paths and ports
``shift``  10 ns         10 ns        1            Scan chains, clock gates
=========  ============  ===========  ===========  ===========================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5 %
OCV on cells and nets and 10 % on the macros, whose only view is typical.

----------------------------------------------------------------------
8  Scan
----------------------------------------------------------------------

Every functional flop is swapped to an SDFHx1 by a script after the
floorplan, because the flow's own scan replacement fails on this kit. In
runs 02 and 03 the swap replaced 10,152 flops. The flops are
stitched into 16 chains, balanced to within one flop and ordered by
placement, from ``scan_in[c]`` to ``scan_out[c]``. ``scan_out`` is tied low
in the RTL and connected when the chains are stitched.

The four flops of the two reset synchronizers stay plain and are left out
of the chains and of the balance count, because no ASAP7 scan flop has an
asynchronous reset. The ``sync_2ff`` flops are scan flops. Each first
stage is stitched directly before its own second stage, so it drives
nothing but that flop, and no chain ends on a first stage.

The chains that cross from ``clk_reg`` flops to ``clk_main`` flops have a
lockup latch at the boundary, a DLLx1 clocked by ``clk_reg``, which holds
the shifted bit through the high phase and absorbs the skew between the two
trees. In shift mode both clocks run at 10 ns from the tester and are timed
together, and the resets are held inactive. In run 09 the 10,147 scan
flops form three chains of 635 flops and thirteen of 634, stitched by
placement, and the scan flush passes through all 16.

----------------------------------------------------------------------
9  Floorplan
----------------------------------------------------------------------

9.1  Outline
============

The outline is an L. Its bounding box is the die's, W by H with
W = 1.5 H, and the north-east corner of the die, W/4 wide and 2H/5 tall,
belongs to the fading-channel block. The core lies 2.16 um inside the die
on every side, so that the stacked vias of the edge rails stay inside the
die. The core is sized for a starting utilization of 53 %, with the
standard cells of the synthesized netlist and the macros counted over it.
A_cells was 9,285.3 um^2 on the frozen netlist (run 08), so the core needs

   (A_cells + 13 x 16.72 x 84) / 0.53 = (9,285 + 18,258) / 0.53 = 51,968 um^2

and the die is the largest 3:2 die on the grids below with a bounding box
under the specification's outline goal of 59,900 um^2. H is a multiple of 0.144 um, so that W falls
on the 0.054 um site grid and the lower edge of the coefficient row
(H - 2.16 - 84) on the 0.048 um M4 track grid. The notch's x is W/4 from
the east edge, which is on the site grid. Its lower edge is the first
0.27 um row boundary at or below 3H/5, so the notch is 0.227 um taller than
2H/5 and the block stays out of the fading-channel block's corner.

The result is a die of W = 299.592 um by H = 199.728 um, a bounding box of
59,837 um^2, with a notch of 74.898 um by 80.118 um. The core is
295.272 um by 195.408 um with an L area of 51,698 um^2, 0.5 % short of the
figure above, so the starting utilization is 53.28 % (runs 17 to 19).

From RTL freeze on, the floorplan script sets the die and the notch as
these constants and no longer derives them from the netlist. A later
change of cell area, such as a resynthesis, then shows as a change of the
starting utilization that the script prints and the utilization check
measures, not as a new die.

The corners of the L are listed below. Coordinates in this section are
measured from the south-west corner of the die, as the flow reports them.

=======  ==================  ==================
Corner   Core x, y (um)      Die x, y (um)
=======  ==================  ==================
1        2.16, 2.16          0, 0
2        297.432, 2.16       299.592, 0
3        297.432, 117.45     299.592, 119.61
4        222.534, 117.45     224.694, 119.61
5        222.534, 197.568    224.694, 199.728
6        2.16, 197.568       0, 199.728
=======  ==================  ==================

9.2  Macro rows
===============

The macros stand upright (16.72 um by 84 um) with their pins on one long
edge, read data at the lower end and address and control at the upper end.
They form facing pairs around channels of 15.12 um, wide enough for tap
cells, and the backs of neighbouring pairs abut. R0 puts the pins on the
west edge and MY on the east edge. The places set by the floorplan script
are listed below.

==============================  ======  ================  ================
Macro                           Orient  x (um)            y (um)
==============================  ======  ================  ================
``u_bank0_row0``                MY      2.16 - 18.88      113.57 - 197.57
Channel 0                       -       18.88 - 34.00     113.57 - 197.57
``u_bank1_row0``                R0      34.00 - 50.72     113.57 - 197.57
``u_bank0_row1``                MY      50.72 - 67.44     113.57 - 197.57
Channel 1                       -       67.44 - 82.56     113.57 - 197.57
``u_bank1_row1``                R0      82.56 - 99.28     113.57 - 197.57
``u_bank0_row2``                MY      99.28 - 116.00    113.57 - 197.57
Channel 2                       -       116.00 - 131.12   113.57 - 197.57
``u_bank1_row2``                R0      131.12 - 147.84   113.57 - 197.57
``u_bank0_row3``                MY      147.84 - 164.56   113.57 - 197.57
Channel 3                       -       164.56 - 179.68   113.57 - 197.57
``u_bank1_row3``                R0      179.68 - 196.40   113.57 - 197.57
Pilot channel A                 -       168.47 - 183.59   2.16 - 86.16
``u_pilot4``                    R0      183.59 - 200.31   2.16 - 86.16
``u_pilot0``                    MY      200.31 - 217.03   2.16 - 86.16
Pilot channel B                 -       217.03 - 232.15   2.16 - 86.16
``u_pilot1``                    R0      232.15 - 248.87   2.16 - 86.16
``u_pilot2``                    MY      248.87 - 265.59   2.16 - 86.16
Pilot channel C                 -       265.59 - 280.71   2.16 - 86.16
``u_pilot3``                    R0      280.71 - 297.43   2.16 - 86.16
==============================  ======  ================  ================

The coefficient row is flush with the north and west edges of the core and
ends at x = 196.40 um, west of the notch at 222.53 um. The pilot row is
flush with the south and east edges. The rows share x between 168.47 um
and 196.40 um, where the core's height less two macros,
195.408 - 2 x 84 = 27.41 um, remains between them. That gap may hold
routing and the mouths of the channels, nothing else.

9.3  Unit regions
=================

The flow sets no placement regions. The timing-driven placer puts the
units along the data flow, and the regions below are where it put them in
run 19, given as the span of the middle 80 % of each unit's cells. The
cell counts are those of run 09.

==========================  ======  ==================  ==================  ==========================================
Unit                        Cells   x (um)              y (um)              Place
==========================  ======  ==================  ==================  ==========================================
Apply column 0              7,312   7 to 41             60 to 110           Under channel 0, west edge
Apply column 1              7,334   47 to 85            65 to 109           Under channel 1
Apply column 2              7,346   91 to 174           90 to 119           Under channels 2 and 3
Apply column 3              7,352   198 to 262          104 to 154          Foot of the notch, east of channel 3
                                                                            and above the pilot row
Apply input, output, FIFO   3,785   11 to 102           41 to 123           West leg, along the IFFT pins
Inversion engine            25,320  96 to 218           26 to 93            South band of the west leg
Pilot accumulator           7,081   167 to 272          9 to 65             Pilot channels and the strip above them
Coefficient store logic     2,941   24 to 170           122 to 186          Coefficient channels 0 to 3
Register port               896     23 to 78            175 to 194          Channel 0, upper part
==========================  ======  ==================  ==================  ==========================================

The plan first put apply column 3 west of the pilot row, about 90 um from
channel 3, because the apply band under channel 3 would have landed on the
pilot row (design review R1). The placer instead puts column 3 at the foot
of the notch, next to the target input register and east of channel 3,
above the top of the pilot row at y = 86.16 um. The rule is amended to that
place. No macro is overlapped, and the coefficient read from channel 3 to
column 3 keeps its margin: its worst setup slack at SS, from the sign-off
timing of the routed run, is given with the other path classes in the run
record of run 09.

The floorplan check confirms that the macros keep their rows, orientations
and channels, that no two macros overlap, and that at least 20 um remain
between the rows wherever they share x.

9.4  Pins
=========

Pins on vertical edges use M4 and M6, alternating within a group. Pins on
horizontal edges sit on M5 tracks only. M7 pins there were left without an
access point by the detailed router wherever an M9 strap stood within
about 2 um (run 04), so M7 is not used for pins. Each pin is 0.2 um long
and ends on the die edge, except the M4 pins on the notch's inner edge,
which are 0.254 um long. Their inner end then crosses the M3 and M5
tracks as it did at the notch edge of runs 09 to 13. At 0.2 um, with the
notch edge at x = 224.694, the router joined none of them (runs 14 to 16).
The vertical groups start 0.080 um above a multiple of 0.192 um, so that
every M6 pin lies on an M6 track, with its M4 pins 20 nm above an M4
track. With the M6 pins 8 nm off their tracks, the west edge broke the V6
spacing rule (V6.S.1-2-3) at its M6 pins in run 17. The pins are placed by coordinates, because automatic pin
placement is not reliable on a polygon die. Pins on the north and south
edges skip the positions of the M9 straps, because the stacked vias of
the edge rail run up under them. The pin groups are listed below, as
placed by the floorplan of runs 18 and 19.

=====================================  ====  =========================================
Group                                  Pins  Place
=====================================  ====  =========================================
``tgt_*``                              35    Notch inner edge (x = 224.69),
                                             y = 121.6 to 154.3
``ifft_*``                             35    West edge, y = 73.6 to 106.3
``plt_*``                              35    South edge, x = 170.6 to 197.1, from the
                                             mouth of pilot channel A
``reg_*``, ``clk_reg``, ``rst_reg_n``  75    North edge, x = 20.5 to 32.8, mouth of
                                             channel 0
``rst_main_n``, ``scan_*``             34    South edge, x = 42.1 to 106.4, the reset
                                             between the scan inputs and outputs
``clk_main``                           1     South edge, x = 150.8, below the centre
                                             of the core (section 10)
=====================================  ====  =========================================

9.5  Power grid
===============

Power uses follow-pin rails on M1 and M2, horizontal straps on M8 and
vertical straps on M9, with stacked vias between them and down to the
macros' M4 supply pins. The M9 straps are the block's supply pins. Signals
are routed on M2 to M7. The layers of the grid are listed below.

==========  =====  =========  ===============  =====================================
Layer       Dir    Width      Pitch per net    Placement
==========  =====  =========  ===============  =====================================
M1, M2      H      0.018 um   0.54 um          Follow-pin rails on every row edge
M8          H      0.32 um    10.0 um          VSS 5.0 um from VDD, each strap
                                               centred on a rail of its own net
M9          V      1.6 um     10.0 um          VSS 5.0 um from VDD, starting
                                               2.0 um into the core
==========  =====  =========  ===============  =====================================

pdngen builds the rails, the M9 straps and the via stacks from M2 to M9
and from the macros' M4 pins to M9. It builds no stack through a layer
that carries straps of the same grid, so with M8 straps in the grid it
refused every rail (run 01). The M8 straps are therefore drawn by the flow
after pdngen. Each is narrow enough to clear the stack pads on the rails
of the other net, 0.27 um away, and joins the M9 straps of its own net
through their stacks. The M8 straps stop 1 um short of the macros, whose
pins the M9 straps feed directly. Both nets pass ``check_power_grid``
after detailed placement in runs 02 and 03.

Each stack from a rail to M9 is four cuts wide (0.14 um on V2 to 0.29 um
on V7) rather than the strap's full 1.6 um. Full-width stacks closed 44
of every 139 M3 tracks under the strap columns, and the detailed router
was left with 13,610 M3 shorts in run 05. The sign-off drop analysis of
runs 06 to 09 includes the narrower stacks.

M8 runs parallel to the rails, so the rails are fed only where M9 crosses
them. The M9 straps of both nets must therefore cross every macro channel,
or the rows in a channel are left unfed. At 10 um per net any 15.12 um
channel holds a whole strap of each net whatever the offset, and the
floorplan check confirms one in every coefficient channel and in pilot
channels B and C. A rail segment between two feeds is then at most 10 um
long. With the logic power estimated at 100 mW, such a segment of M1 and
M2 rails drops less than 0.5 mV, which leaves most of the 2.5 % (17.5 mV
at 0.7 V) for the straps, the via stacks and the macros, each taken at
3 mW. The static drop at the workload's power was 0.73 % on VDD and
1.47 % on VSS in run 08. Its worst points were macro clock buffers at the
ends of channel rows, where a rail ran 8.6 um to the nearest stack of its
net. With each macro buffer put midway between a VDD and a VSS strap, run
09 dropped 0.40 % on VDD and 0.56 % on VSS, so the widths and pitches
above stand.

----------------------------------------------------------------------
10  Clock tree
----------------------------------------------------------------------

10.1  Structure
===============

``clk_main`` enters on the south edge at x = 151.3 um, below the centre of
the core, where the tree builder puts the root of the register tree
(143, 96 um in run 08). The trunk from the pin to the root is therefore
about 96 um long. In runs 01 to 08 the pin stood at x = 73.5 um, the trunk
was 166 um long and passed six repeaters, about 130 ps at SS, before the
first tree buffer. ``clk_reg`` enters on the north edge at channel 0,
close to the register port.

The tree builder builds an H-tree of LVT buffers (BUFx4 to BUFx12) for the
ungated flops, in clusters of up to 12 flops within 25 um, and a shallow
tree of its own for the 50 clock gates. Left so, the flops behind the
gates were clocked up to 81 ps before the ungated flops in run 08, and the
worst setup path of that run paid 128 ps of skew from an ungated flop into
the inversion engine's register file. The flow therefore levels each gate
with the ungated flops after the tree is built. An early gate gets a chain
of BUFx2 delay buffers at its clock pin, about 24 ps per stage at SS, and a
late gate moves up the tree one level at a time. The chains are measured
and trimmed until the mean arrival of each gate's flops is as close as the
stages allow to the mean of the ungated flops.

Wires longer than 35 um get repeaters after the tree is built, so that no
leaf's flops see more than 60 ps of slew at TT. On the trunk those
repeaters came unevenly, since the builder had already balanced its
branches, and in run 17 the worst setup path's launch clock passed three
more of them than its capture clock, 63 ps of skew. Since run 19 only the
repeaters on leaf nets stay. Each ungated leaf is then levelled with the
mean as the gates are, by delay stages or one level up; on run 19 this
moved 51 of 561 leaves and left the ungated leaves' arrivals with a
standard deviation of 15.0 ps at the tree stage's estimate.

The port registers of each link are moved to tree nets that clock them
near the mean arrival of their clock, because the port budgets count from
that mean.

10.2  Balance bound
===================

The mean arrival of the flops behind each clock gate must lie within 30 ps
of the mean arrival of the ungated flops of the same clock at SS. The
ungated flops themselves arrive over a window of 45 ps before to 86 ps
after their mean at SS (run 09), because the H-tree's leaves are not
equally loaded. A gate within 30 ps of the mean keeps its flops well
inside that window, so the gated branches add no skew that a path between
two ungated flops does not already pay. The bound is also a little more
than one delay stage (about 24 ps at SS), which is the step by which the
flow can move a gate. A path between a gated and an ungated flop then
pays at most 30 ps of skew, and with 5 % OCV on about 100 ps of chain that
the two do not share, about 10 ps more.

The bound is checked on the final layout with the sign-off parasitics at
SS. The check reports the minimum, mean and maximum arrival of every sink
group (ungated flops, the flops behind each gate, the macro clock pins and
the port registers) and fails where a gate's mean lies outside the bound.

The same bound holds for the skew that a near-critical path pays. A second
check reads, for every register endpoint of ``clk_main`` whose worst setup
path has less than 150 ps of slack at SS, the late arrival at the launching
and at the capturing clock pin, and fails where the first exceeds the second
by more than 30 ps. Both are read at the same derating, so the OCV of the
branches that the two pins do not share stays in the slack, as in the table
of section 11.1. Paths with more slack are reported and not judged. On
run 11 after the ECO, the 406 paths under 150 ps paid at most 28.2 ps, while
paths with more than 800 ps of slack, in the register block and from the
pilot accumulator into the inversion engine, paid up to 85 ps.

Run 09 missed the bound. The flow levels the gates on the placed design,
where clock wires are estimated with the RC of M5. After routing and
extraction the ungated flops arrived 50 ps earlier than that estimate
(435 ps against 485 ps), while the delay chains kept their delay. The 34
gates with no chain or one stage lay within 24.3 ps of the mean, but 12 of
the 16 gates with three or four stages lay 29.6 to 42.2 ps late, 11 of
them over 30 ps.

Since run 10 the flow's last stage before the final database trims the
chains on the routed database, with the flow's own extraction, which gives
the same arrivals as the sign-off parasitics. A chain buffer of a gate more
than 20 ps late goes to the next faster Vt, one at a time, unless the swap
costs setup at SS below 40 ps. A Vt swap keeps the cell's layout, so no
wire changes. An earlier gate also launches its hold paths earlier: where a
swap leaves one of them below 3 ps at FF, that path gets slower Vt cells,
its capture flop first and then its data cells from the end back, and the
chain swap is taken back if the path cannot be brought back so.

In run 10 the trim did not yet lengthen hold paths, and channel 3's capture
gate stayed at +37.6 ps: each swap on its chain shortened a scan-shift hold
path from one of its flops straight into the SI pin of a flop on a late
ungated leaf, which has no data cell to slow (runs/run10.rst, section 2).
With the capture flop of that path at RVT, run 11 brings that gate to
+19.6 ps, and every gate lies within 24.3 ps of the mean at SS on the
flow's extraction (runs/run11.rst).

A gate with no chain, or one already at its fastest Vt, then speeds up the
gate itself and its own tree's buffers, from the gate down (run 17's
pilot accumulator gates stood 31 to 42 ps late with no chain). The same
stage holds the path-skew bound: where a judged path pays more than 25 ps
on the flow's extraction, the cells of its launch clock that its capture
clock does not share go to a faster Vt from the leaf up, each kept only if
the worst skew falls and setup and the launched hold paths keep their
floors. In run 19 all 208 paths over the bound were launched by one flop
on a leaf that the levelling had delayed for its parent net's early flops;
three swaps on its clock took the worst skew from 39.7 to 20.4 ps
(runs/run19.rst).

10.3  Macro clock advance
=========================

A macro input needs 50 ps of hold at all corners. With 8 ps of hold
uncertainty a launching flop must give 58 ps, but at FF it gives about
31 ps, so each of the 1,666 timed macro inputs would need delay
(8 coefficient macros with 8 address, 112 data and 2 control pins, and 5
pilot macros with 8, 128 and 2). The macro clock pins therefore hang on the
register tree, clocked about 80 ps at SS (about 45 ps at FF) ahead of the
mean arrival of the flops. The advance covers the 27 ps shortfall and the
OCV of the branches that the two do not share. It costs the same on the
setup of paths into the macros, which have over 400 ps of slack
(section 11), and gives it back on the read-data paths. Each channel's
macros share one BUFx12, which is put midway between a VDD and a VSS strap
of M9, because it switches every cycle and sets the static drop of its
rails (section 9.5).

----------------------------------------------------------------------
11  Timing budget
----------------------------------------------------------------------

11.1  Register to register
==========================

The budget of a register-to-register path at SS is derived below from the
SDFHx1 figures of the kit at a typical slew and load.

=============================================  ==========
Item                                           ps
=============================================  ==========
Period                                         1,162.6
Setup uncertainty                              -35
Clock to output, derated                       -100
Setup                                          -35
Clock OCV on the branches not shared           -15
Left for logic and wire, derated               about 980
=============================================  ==========

Of this, 40 ps are kept as ECO margin on the multiplier, coefficient and
long-wire paths (section 12). SLVT cells may make up at most 32 % of all
cells, and LVT is unrestricted.

11.2  Long wires
================

The long paths of the floorplan are listed below. A buffered route on M4
to M7 costs about 1.7 ps/um at SS, which is the figure behind the 500 ps
of the address path.

================================================  ==========  ======  ===============
Path                                              Length      Stages  Estimate
================================================  ==========  ======  ===============
Macro output, bank multiplexer, capture register  In channel  1       240 ps macro,
                                                                      about 350 ps
Capture register to column operand register       Up to 90    1       About 155 ps
                                                  um
Input register to macro address pins              Up to 260   1       About 500 ps
                                                  um                  with 55 ps
                                                                      setup
Input register to the farthest column             About 190   3       About 110 ps
                                                  um                  per stage
Columns to serializer                             Up to 160   1       About 270 ps
                                                  um
``inv`` write data to macro data pins             90 to 250   2       About 215 ps
                                                  um                  per stage
Pilot row to ``inv``                              Up to 130   1       About 220 ps
                                                  um
``ifft_ready`` to the ready register              About 80    1       Within 607 ps
                                                  um
``tgt_valid``, ``tgt_first`` to the ready         About 160   1       Within 717 ps
register                                          um
================================================  ==========  ======  ===============

11.3  Ports
===========

Every port is registered at the port except ``ifft_ready``, which controls
the port register hold and the FIFO read in the same cycle. ``tgt_valid``
and ``tgt_first`` also reach the ready register directly, because its next
value depends on the bin position after the current edge. The ready
register therefore has port paths from both links. It is placed between
the two pin groups, nearer the IFFT pins because ``ifft_ready`` has the
smaller budget, which leaves both paths about the same slack. ``tgt_ready``, ``plt_ready`` and ``reg_ack``
pass one AND gate with their domain's reset after the register. The time left inside the block for each port path is
the period minus the port delay and the setup uncertainty, as listed below.

==========================  ===========  ========
Ports                       Port delay   Left
==========================  ===========  ========
``tgt_*``                   410 ps       717 ps
``ifft_*``, ``ifft_ready``  520 ps       607 ps
``plt_*``                   580 ps       547 ps
``reg_*``                   5 ns         4.96 ns
==========================  ===========  ========

----------------------------------------------------------------------
12  ECO margin
----------------------------------------------------------------------

After the first sign-off a kit update arrives. It bans every SLVT cell
below x1 drive (the sizes xp2 to xp75) and the full-adder and
majority cells in every Vt (FAx1, MAJIxp5, MAJx2 and MAJx3). It raises the
wire capacitance per unit length by 12 % on M1 to M3 and by 8 % on M4 to
M7, in both the layer RC of the flow and the extraction rules. The frozen
design is built and signed off with the kit as it stood, and the update
enters only through the ECO.

The frozen design keeps at least 40 ps of setup slack at SS on the
multiplier paths, the coefficient paths and the long wires of section 11.
The margin is derived from the two changes. The wire share of the 500 ps
address path is about 445 ps, and 8 % more capacitance adds about 35 ps to
it. A multiplier stage passes two or three adder levels, and replacing each
banned adder by a group of permitted gates adds 10 to 15 ps per level,
which is up to 40 ps per stage. The core keeps its planned white space for
the larger replacements.

The ECO is a script on the signed-off database. It replaces each banned
instance by an equivalent group of permitted cells, places and routes the
changes incrementally, and repairs timing under the new layer RC and
extraction rules. It is signed off by ``signoff/albion_ota_eco.toml`` under
the same limits, with a ``[frozen]`` table that compares it with the
signed-off layout. The flow's own list of cells not to use already
excludes the cells below x1, so the banned instances are the majority
cells that synthesis maps the adders to (3,227 in run 09, all MAJx2 but
one MAJx3) and the one-site SLVT fillers (5,253).

A trial of the ECO on the database of run 08 measured what the update
takes, with full extraction before and after the capacitance rise. The
rise alone took the losses listed below from the worst setup slack of
each path class at SS.

=============================  ==================  ==================  ======
Class                          Kit's rules         Updated rules       Loss
=============================  ==================  ==================  ======
Inversion control              +26.7 ps            -2.9 ps             29.6
Inversion lane multipliers     +46.9 ps            +36.0 ps            10.9
Pilot accumulation             +84.9 ps            +51.9 ps            33.0
Apply datapath                 +142.9 ps           +119.9 ps           23.0
Link ports                     +157.0 ps           +147.5 ps           9.5
=============================  ==================  ==================  ======

The largest loss, 33 ps, lies within the 40 ps kept, so the figure of
40 ps stands. The replacements cost more before repair. An AO222x2 of the
cell's own Vt in place of every majority cell cost 125 ps on the
inversion lane's ripple carries (global-route estimate), and with the
replacements on missing paths moved to SLVT or split into an OR2x2 and an
AO22x2 the cost fell to 22 ps, which the ECO's own setup repair then
recovered. The trial's detailed route did not fit the memory left to it,
so no routed figure of the trial exists.

On run 09, whose setup slack at SS is +43.9 ps, the capacitance rise alone
took 12.4 ps from the worst path (the inversion lane, +43.9 to +31.5 ps),
13.1 ps from the inversion control, 30.6 ps from the pilot accumulation and
14.4 ps from the link ports, again with full extraction. After the
replacements and the ECO's repair the global-route estimate was +5.5 ps.
The ECO on run 09 is recorded in its own run record.

The ECO on run 11, routed and extracted, signed off at +27.7 ps of setup
at SS and +2.3 ps of hold at FF. The whole update took 16.2 ps from the
worst path (the inversion lane, +43.9 to +27.7 ps), 12.4 ps of it through
the capacitance alone. Under the updated extraction, the replacements,
repair and route took 3.8 ps from the inversion lane, 6.5 ps from the
inversion control, 5.7 ps from the pilot accumulation and 7.0 ps from the
link ports (runs/eco_run11.rst). The 40 ps kept is over what the ECO took,
so the figure stands.

The ECO on run 12, whose frozen block has +51.1 ps of setup at SS, signed
off at +24.5 ps and +3.6 ps of hold at FF. The whole update took 26.6 ps
from the worst path (the inversion lane), 13.1 ps of it through the
capacitance alone on the flow's extraction, and 24.5 ps from the inversion
control, 28.0 ps from the pilot accumulation and 8.1 ps from the link ports
(runs/eco_run12.rst). That is more than on run 11 but still under the
40 ps kept, so the figure stands.

The ECO on run 13, release 1.0, whose frozen block has +44.0 ps of setup
at SS, signed off at +27.3 ps and +5.6 ps of hold at FF. The whole update
took 16.7 ps from the worst path (the inversion lane), 12.4 ps of it
through the capacitance alone on the flow's extraction, and 40.9 ps from
the inversion control, 40.1 ps from the pilot accumulation and 14.3 ps
from the link ports (runs/eco_run13.rst). The inversion control and the
pilot accumulation lost about 40 ps each but keep +76.5 ps and +95.0 ps.
The worst path lost less than the 40 ps kept, so the figure stands.

The ECO on run 19, whose frozen block has +54.2 ps of setup
at SS, signed off at +22.9 ps and +4.7 ps of hold at FF. The whole update
took 31.3 ps from the worst path (the inversion lane), but the capacitance
alone took 35.1 ps of it on the flow's extraction, against 12.4 ps on run
13, and the inversion control lost 44.0 ps and keeps +36.7 ps
(runs/eco_run19.rst). The worst path lost less than the 40 ps kept, so the
figure stands, with less to spare than on run 13.

The ECO on run 20, release 2.0, built with the same scripts from an empty
build folder, signed off at +34.4 ps from a frozen block at +50.2 ps, with
+4.2 ps of hold at FF. The whole update took 15.8 ps from the worst path,
and the capacitance alone 35.8 ps on the flow's extraction; the two runs'
routes differ, and with them what the update takes (runs/run20.rst).

----------------------------------------------------------------------
13  Figures set at the first synthesis
----------------------------------------------------------------------

The figures below can only be measured on the synthesized netlist and the
placed database. Run 01 is the first synthesis of the full RTL. Runs 02
and 03 synthesized the RTL with the reduced inversion engine and gave the
same figures. The measured figures are listed below beside the plan.

==================================  ==================  ==================  ==================
Figure                              Planned             Run 01              Runs 02 and 03
==================================  ==================  ==================  ==================
Standard-cell area A_cells          6,500 um^2          11,599 um^2         9,332 um^2
Logic cells, total                  50,000              84,422              67,204
``apply``                           23,000              32,612              32,612
``inv``                             17,000              41,863              24,623
``pilot_acc``                       Part of 10,000      6,851               6,873
``coef_store``                      Part of 10,000      2,244               2,244
``regs``                            Part of 10,000      834                 834
``pilot_store``                     Part of 10,000      18                  18
Other units together                10,000              9,947               9,969
Buffers after synthesis             -                   8,018               5,150
Ties after synthesis                -                   Not recorded        6
Flops                               No plan             11,014              10,156
Flops swapped to SDFHx1             All but 4           11,010              10,152
``INV_LANES``                       1                   1                   1
SLVT share, synthesis / placed      At most 32 %        25.5 % / 21.2 %     26.5 % / 22.3 %
Core W x H                          282 x 188 um        306.45 x 204.29 um  294.57 x 196.37 um
Core area                           47,714 um^2         56,344 um^2         52,060 um^2
Starting utilization                51.9 %              52.99 %             53.00 %
Placed cells, taps included         -                   96,082              77,087
Tap and end cells                   -                   7,331               7,063
Setup WNS at SS, placed, ideal      At least 40 ps      +7.6 ps             +95.6 ps
clocks                              (section 12)
Banned cells for the ECO            Adders only         Not counted         Not counted
==================================  ==================  ==================  ==================

Logic cells count the synthesized netlist with buffers and ties aside, and
include the flops. The placed count covers every placed standard cell,
repair buffers and taps included. TNS was 0 in every run.

The total of runs 02 and 03 is about 34 % above the planned 50,000. The
apply engine is 42 % over its 23,000, the inversion engine 45 % over its
17,000, and the other four units together stay within their 10,000. The
apply engine holds 16 Booth multipliers of about 1,275 cells each with
their three pipeline stages, about 20,400 cells in all. The inversion lane
has four 24x12 multipliers, and at about 7 cells per partial-product bit
on this flow they take about 8,100 cells.

``INV_LANES`` is 1 or 2, whichever comes nearest 50,000 logic cells. Run 01
gave 84,422 with one lane, and a second lane would have added about 9,000
to 12,000 cells, so ``INV_LANES`` is 1. The inversion engine was then
reduced to four 24x12 multipliers, two register-file read ports and a
radix-2 reciprocal, which took 17,240 cells off the unit and 4,284 um^2
off the core. The placed count of run 03 is 77,087 cells.

The size is therefore a miss of the specification, which asks for about
50,000 instances and 13 macros as placed. With ``INV_LANES`` at its
minimum of 1 there is no smaller configuration that keeps the function,
and the frozen netlist measures 66,746 logic cells at synthesis (run 08),
with buffers and ties aside, 33 % over the estimate. The difference lies
in the two multiplier arrays named above, which the estimate did not size.
As placed and routed in run 08, the block has 72,988 standard-cell
instances, with 7,060 tap and end cells counted apart, 60 % over the
specification's figure with the taps. The sign-off size check bounds the
synthesized netlist at 1.5 times the planned 50,000 cells, which the
frozen netlist meets.

----------------------------------------------------------------------
14  RTL freeze
----------------------------------------------------------------------

The RTL is frozen as of commit f8fd408. The last changes before the
freeze kept four registers under their own names through synthesis, so
that the sign-off command's comparison of the final netlist with the RTL
matches them (the FSM pass had recoded one, synthesis had folded a
constant bit of another, and two unpacked arrays had been renamed). They
change no function, and the testbench, unit benches and four-state check
pass on them.

After the freeze, an RTL change needs a reason from a report, a review
finding or a failing test, and its commit names that reason. The bench,
coverage and mutant checks then run again, and the change reaches the
layout by a new flow run or by the ECO of section 12.

One change has been made since the freeze. Commit 0e0e33c makes a refresh
start at the edge of a swap clear the valid bit of the bank that the swap
leaves (section 2.3), after the ``swap`` run of the testbench failed on it.
It reached the layout in flow run 17 and is in run 20, the present layout.
