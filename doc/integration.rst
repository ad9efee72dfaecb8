======================================================================
Albion-OTA integration notes
======================================================================

Albion-OTA is the 4x4 chamber-inversion and apply engine of the MIMO
emulator. It takes target bins from the fading-channel block, multiplies
each bin's four-vector by the inverse chamber matrix of its sub-band and
sends the probe samples to the IFFT. Pilot bins arrive on a third link
while a calibration runs, and a register port on its own clock controls
the block. The behaviour at the ports is given in the interface
specification.

The block is one flat level, ``albion_ota``, on ASAP7 with 13
fakeram_256x128 macros, 74,151 standard cells and 7,025 tap cells in the
database of the kit-update ECO on run 20. It is delivered as the views listed in the
interface specification, section 9. The baseband chip places two copies,
one per carrier, and must give each of them the following:

- a site of the L outline of section 1, whose notch holds the corner of
  the fading-channel block,
- VDD and VSS on every M9 supply strap (section 3),
- ``clk_main`` and ``clk_reg``, balanced to the insertion delay of
  section 6,
- the two resets, each held low for the minimum length of section 7,
- link partners that keep within the port budgets of section 8,
- tester access to the 16 scan chains in the shift mode (section 9).

Coordinates are given in um from the south-west corner of the die of a
copy in orientation R0, as the flow reports them. Measured figures name
the run that made them. The outline, pins, macros and straps given here
are those set by the floorplan of flow runs 18 to 20, and no later stage
of the flow or the ECO moves them. The views are written from the
kit-update ECO on run 20 (runs/run20.rst), whose power, drop, wire,
clock and shift figures are given below.

----------------------------------------------------------------------
1  Outline
----------------------------------------------------------------------

The outline is an L. The die's bounding box is 299.592 um by 199.728 um,
in the ratio 3:2, and its north-east corner, the notch, belongs to the
fading-channel block. The core is the die shrunk by 2.16 um on every side,
and the ring between them holds the edge rails and their via stacks. The
corners of the L are listed below, as set in the block specification,
section 9.1.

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

The notch spans x = 224.694 to 299.592 and y = 119.61 to 199.728, which
is 74.898 um by 80.118 um. Its width is a quarter of the die's width.
Its lower edge lies on a row boundary, which makes it 0.227 um taller than
two fifths of the die's height. The full-height part of the L, west of
x = 224.694, is called the west leg, and the part under the notch the
east leg. The die covers 53,836 um^2 and its bounding box 59,837 um^2,
within the specification's outline goal of 59,900 um^2.

The rows fill the core in whole steps of 0.27 um, so the top row ends at
y = 197.37, 0.198 um below corners 5 and 6, and the database reports the
core's north edge there. Standard cells and taps stay below that line,
and the coefficient macros, flush with y = 197.568, reach past it.

----------------------------------------------------------------------
2  Pins
----------------------------------------------------------------------

2.1  Pin groups
===============

Every signal pin ends on the die edge. It is 0.2 um deep (the M4 pins on
the notch's inner edge 0.254 um) and one wire of
its layer wide, 0.024 um on M4 and M5 and 0.032 um on M6. Pins on the
vertical edges alternate between M4 and M6, starting with M4, and pins on
the north and south edges are on M5 only. The groups are listed below.
Positions are the pins' centre lines along the edge, and the pitch is
that of neighbouring pins.

=====================================  ====  ======================  ======  =======  =======  =========
Group                                  Pins  Edge                    Layers  First    Last     Pitch
=====================================  ====  ======================  ======  =======  =======  =========
``tgt_*``                              35    Notch inner edge,       M4, M6  121.616  154.256  0.96 um
                                             x = 224.694
``ifft_*``                             35    West, x = 0             M4, M6  73.616   106.256  0.96 um
``reg_*``, ``clk_reg``, ``rst_reg_n``  75    North, y = 199.728      M5      20.508   32.796   0.096 um
``plt_*``                              35    South, y = 0            M5      170.604  197.100  0.384 um
``scan_*``, ``rst_main_n``             34    South, y = 0            M5      42.108   106.428  0.96 um
``clk_main``                           1     South, y = 0            M5      150.780  -        -
=====================================  ====  ======================  ======  =======  =======  =========

Pins on the north and south edges keep clear of the M9 straps. The centre
line of each stands at least 0.5 um from either edge of a strap, so the
pitch widens where a strap stands. The register group widens to
2.688 um after ``reg_wdata[13]`` and ``reg_rdata[6]``. The pilot group
widens to 3.072 um after ``plt_data[2]``, ``plt_data[8]``,
``plt_data[14]``, ``plt_data[20]`` and ``plt_data[26]``.

These positions are set by the floorplan of runs 18 and 19 and were read
from its floorplan database. The scan and reset group widens to 2.88 um or
3.84 um in 13 places, so it is listed below in full, as runs of pins at
the 0.96 um pitch.

==================================================  ========  ========
Pins                                                First x   Last x
==================================================  ========  ========
``scan_en``                                         42.108    42.108
``scan_in[0]``, ``scan_in[1]``                      45.948    46.908
``scan_in[2]`` to ``scan_in[4]``                    50.748    52.668
``scan_in[5]`` to ``scan_in[7]``                    55.548    57.468
``scan_in[8]``, ``scan_in[9]``                      61.308    62.268
``scan_in[10]``, ``scan_in[11]``                    66.108    67.068
``scan_in[12]`` to ``scan_in[14]``                  70.908    72.828
``scan_in[15]``, ``rst_main_n``, ``scan_out[0]``    75.708    77.628
``scan_out[1]`` to ``scan_out[3]``                  80.508    82.428
``scan_out[4]``, ``scan_out[5]``                    86.268    87.228
``scan_out[6]``, ``scan_out[7]``                    91.068    92.028
``scan_out[8]`` to ``scan_out[10]``                 95.868    97.788
``scan_out[11]`` to ``scan_out[13]``                100.668   102.588
``scan_out[14]``, ``scan_out[15]``                  105.468   106.428
==================================================  ========  ========

2.2  Pin order
==============

Each group runs from its first to its last position in the order listed
below. On the vertical edges the pins in odd places of the order
(``tgt_valid``, ``tgt_first`` and the odd data bits) are on M4, and the
others on M6.

=====================================  =================================================
Group                                  Order from first to last
=====================================  =================================================
``tgt_*``                              ``tgt_valid``, ``tgt_ready``, ``tgt_first``,
                                       ``tgt_data[0]`` to ``tgt_data[31]``
``ifft_*``                             ``ifft_valid``, ``ifft_ready``, ``ifft_first``,
                                       ``ifft_data[0]`` to ``ifft_data[31]``
``reg_*``, ``clk_reg``, ``rst_reg_n``  ``clk_reg``, ``rst_reg_n``, ``reg_req``,
                                       ``reg_ack``, ``reg_write``, ``reg_addr[0]`` to
                                       ``reg_addr[5]``, ``reg_wdata[0]`` to
                                       ``reg_wdata[31]``, ``reg_rdata[0]`` to
                                       ``reg_rdata[31]``
``plt_*``                              ``plt_valid``, ``plt_ready``, ``plt_first``,
                                       ``plt_data[0]`` to ``plt_data[31]``
``scan_*``, ``rst_main_n``             ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``,
                                       ``rst_main_n``, ``scan_out[0]`` to
                                       ``scan_out[15]``
=====================================  =================================================

----------------------------------------------------------------------
3  Power
----------------------------------------------------------------------

3.1  Supply straps
==================

The block has one supply pair, VDD and VSS, at 0.7 V at TT. The chip
feeds the vertical M9 straps. Horizontal M8 straps inside the block
join them, and stacked vias take both down to the follow-pin rails on M1
and M2 and to the macros' M4 supply pins. The layers of the grid are
listed below, with n counting from 0.

======  =====  ===  =======  =========  ===============================  ===========
Layer   Net    Dir  Width    Pitch      Place                            Role
======  =====  ===  =======  =========  ===============================  ===========
M9      VSS    V    1.6 um   10.0 um    Centred at x = 4.16 + 10 n,      30 pins
                                        n = 0 to 29
M9      VDD    V    1.6 um   10.0 um    Centred at x = 9.16 + 10 n,      29 pins
                                        n = 0 to 28
M8      VDD    H    0.32 um  About 10   On the VDD rail nearest          74 pins
                             um         y = 2.5 + 10 n
M8      VSS    H    0.32 um  About 10   On the VSS rail nearest          67 pins
                             um         y = 7.5 + 10 n
M1, M2  Both   H    0.018    0.54 um    Follow-pin rails on every row    Inside
                    um                  edge
======  =====  ===  =======  =========  ===============================  ===========

The first M9 strap, VSS, is centred 2.0 um into the core, and each VDD
strap stands 5.0 um east of a VSS strap. The straps run from about
y = 2.1 to 197.4 in the west leg. The 15 straps east of x = 223 stop at
y = 118.61, 1 um below the notch. The M8 straps stop 1 um short of the
macros, so across the macro rows they run only in the channels between
the macro pairs, and the M9 straps feed the macros directly. The M8
straps of VDD lie on 20 rows in 74 pieces, and those of VSS on 19 rows in
67 pieces. VSS has no strap near y = 197.5, which lies above the top row.
Every strap on M8 and M9 is a pin of its net in the abstract.

3.2  Supply feed
================

The M9 straps do not reach the die edge. They end 2.1 um inside the
south edge, 2.3 um inside the north edge and 1 um below the notch, so the
chip must connect to them from above. In the kit the only layer above M9
is Pad.

The static drop of section 3.3 was computed with every M9 strap held at
its supply over its whole length. The chip must therefore connect each of
the 59 straps to its own grid. The drop of the chip's grid, and the drop
along a strap between the chip's feed points, belong to the chip's share.

3.3  Power and static drop
==========================

The power of one copy on the workload of the testbench at TT, with the
parasitics of the layout, is listed below by group.

==================================  ==========  ==================
Group                               Power       Run
==================================  ==========  ==================
Sequential cells                    9.42 mW     ECO on run 20
Combinational cells                 9.13 mW     ECO on run 20
Clock tree                          5.54 mW     ECO on run 20
Macros                              70.79 mW    ECO on run 20
Total                               94.88 mW    ECO on run 20
Leakage, included above             1.88 mW     ECO on run 20
Two copies                          189.8 mW    ECO on run 20
==================================  ==========  ==================

The sign-off configuration adds 3 mW to each macro on top of the power in
the macro's Liberty, so 39.0 mW of the macro figure is that allowance.
Glitch power is not counted.

The specification limits the static drop to 2.5 % of the supply on each
rail, for the block and the chip together. The block's own share in the
ECO's sign-off, at the power above and with every M9 strap held at its
supply, is listed below. The chip's share is what remains of the limit.

=====  ===============  =================  ==================================  ==================  ==================
Rail   Limit            Block              Worst point in block                Left for the chip   Run
=====  ===============  =================  ==================================  ==================  ==================
VDD    2.5 % (17.5 mV)  0.47 % (3.27 mV)   ``clkbuf_5_15_0_clk_main_regs``     2.03 % (14.23 mV)   ECO on run 20
                                           at (81.702, 164.970)
VSS    2.5 % (17.5 mV)  1.20 % (8.38 mV)   ``clkbuf_5_15_0_clk_main_regs``     1.30 % (9.12 mV)    ECO on run 20
                                           at (81.702, 164.700)
=====  ===============  =================  ==================================  ==================  ==================

The frozen block of run 20 drew 94.4 mW and dropped 0.45 % on VDD and
1.16 % on VSS in its own sign-off, with the kit's extraction.

----------------------------------------------------------------------
4  Routing over the block
----------------------------------------------------------------------

Inside the block, signals are routed on M2 to M7, and the supplies use
M1, M2, M8 and M9. The sign-off configuration holds signals to M7 and
supplies to M9, and the routing check of the ECO's sign-off found no net
above either. The use of each layer is listed below.

======  =============================================  ====================
Layer   Use in the block                               Signal wire, ECO
======  =============================================  ====================
M1      Follow-pin rails                               None
M2      Follow-pin rails, signals                      152,224 um
M3      Signals                                        176,130 um
M4      Signals, macro pins, pins on the vertical      91,832 um
        edges
M5      Signals, pins on the north and south edges     25,016 um
M6      Signals, pins on the vertical edges            52,118 um
M7      Signals                                        1,363 um
M8      Horizontal supply straps, supply pins          None
M9      Vertical supply straps, supply pins            None
Pad     Nothing                                        None
======  =============================================  ====================

The abstract has the L outline and obstructs nothing outside the L
(interface specification, section 9.1). M1 to M7 are obstructed over the
whole L. M8 also carries the via-stack pads of the rails between its
straps, so it is obstructed over the L except on the straps, which are
pins. M9 carries the straps and nothing else and has no obstruction. The chip can therefore use the following:

- M9 between the straps, 3.4 um between neighbours,
- Pad over the whole block,
- every layer in the notch, which holds nothing of the block.

Pins are reached from outside the die on their own layer. No keep-out
outside the die has been derived for the block. Its edge rails and their
via stacks stay within the 2.16 um ring between core and die.

----------------------------------------------------------------------
5  Second instance
----------------------------------------------------------------------

The second copy may be placed mirrored. Its layout is the same, so only
the places of pins, notch and straps change. With the die's width
W = 299.592 um and height H = 199.728 um, MY maps a point (x, y) of the
block to (W - x, y), MX to (x, H - y) and R180 to (W - x, H - y), each
measured from the south-west corner of the mirrored copy. The edges that
each orientation gives are listed below.

=======  ==========  =====================  =====  ========  ===================  ======================
Orient   Notch       Target pins            IFFT   Register  Pilot, scan and      ``clk_main`` at
                                                   port      ``rst_main_n``
=======  ==========  =====================  =====  ========  ===================  ======================
R0       North-east  x = 224.694, facing E  West   North     South                (150.780, 0)
MY       North-west  x = 74.898, facing W   East   North     South                (148.812, 0)
MX       South-east  x = 224.694, facing E  West   South     North                (150.780, 199.728)
R180     South-west  x = 74.898, facing W   East   South     North                (148.812, 199.728)
=======  ==========  =====================  =====  ========  ===================  ======================

MY reverses the order of the north and south groups along x, so
``clk_reg`` stands at x = 279.084 and ``reg_rdata[31]`` at 266.796. MX
reverses the order of the vertical groups along y, so ``tgt_valid``
stands at y = 78.112 and ``tgt_data[31]`` at 45.472, and the IFFT group
runs from y = 126.112 down to 93.472. R180 does both. No pin changes its
layer.

The nets of the straps do not swap. Under MY and R180 the VSS straps are
centred at x = 5.432 + 10 n and the VDD straps at 10.432 + 10 n from the
west edge of the copy, 1.272 um east of their places in R0. Under MX and
R180 the straps end 2.3 um inside the south edge and 2.1 um inside the
north edge.

Which mirroring keeps the notch usable depends on where the
fading-channel block stands. If it lies north of the block, as for a copy
in R0, only MY keeps the notch on the north side. MX and R180 move it to
the south edge, where it can take only a fading-channel block that lies
south of the copy. The placements of two copies that meet along an edge
or at the notch are compared below.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Placement
     - Notches
     - Shared edge
   * - R0 west, MY east, abutted
     - One pocket 149.796 um wide and 80.118 um deep, open to the north,
       with the target pins of both copies on its side walls.
     - The east legs meet along 119.61 um that carry no pins, so the
       copies can abut.
   * - R0 south, MX north
     - One pocket 74.898 um wide, open to the east, 160.236 um tall plus
       the gap between the copies.
     - The two register ports face each other at the same x, so a
       routing channel is needed between the copies.
   * - R0 north, MX south
     - Two notches, at the north of the one copy and the south of the
       other, both open to the east.
     - The pilot, scan, reset and ``clk_main`` pins face each other, so a
       routing channel is needed.
   * - R180 with its south-west corner at (224.694, 119.61) of an R0 copy
     - The two notches coincide and are closed on all four sides, so the
       fading-channel block cannot reach them.
     - The copies interlock and share the notch's edges.

The straps of an MY copy abutted east of an R0 copy lie 0.864 um east of
a 10 um grid that continues the straps of the R0 copy. A gap of 9.136 um
between the copies puts both on one grid.

----------------------------------------------------------------------
6  Clocks
----------------------------------------------------------------------

6.1  Clocks and pins
====================

The block has two clocks and no generated clock. They are listed below.

=============  ============================  ==========  =====  ===========  ===========
Clock          Pin                           Functional  Shift  Setup        Hold
                                                                uncertainty  uncertainty
=============  ============================  ==========  =====  ===========  ===========
``clk_main``   South edge, x = 150.780, M5   1.16257 ns  10 ns  35 ps        8 ps
``clk_reg``    North edge, x = 20.508, M5    10 ns       10 ns  35 ps        8 ps
=============  ============================  ==========  =====  ===========  ===========

``clk_main`` runs at 860.16 MHz and ``clk_reg`` at 100 MHz, asynchronous
to each other, in functional operation. They meet only at synchronizers
and at data qualified by a synchronized strobe (block specification,
section 5). In the shift mode both run at 100 MHz from the tester, in one phase (section 9). The
sign-off drives each clock pin with a BUFx2_ASAP7_75t_R.

6.2  Insertion delay
====================

The port budgets of section 8 are counted from the mean clock arrival at
the block's registers, with the macros and clock gates left out and each
register taken midway between its early and late arrival. The chip sees
each clock pin as a sink with that insertion delay, so its tree must
reach the pin earlier than its own link registers by the same amount.
The timing models (interface specification, section 9) give the shortest
and the longest clock-tree path for the chip's own balancing. The clock
figures are listed below. The tree paths and pin capacitances are those
of the timing models that ``make handoff`` wrote from the ECO's database.
The macro advance is from the ECO's clock-balance reports, and the other
figures are from the ECO's sign-off.

=================================================  ==========  ==========  ==========
Figure, ECO on run 20                              SS          TT          FF
=================================================  ==========  ==========  ==========
``clk_main``, mean arrival at the registers        357.3 ps    261.5 ps    208.2 ps
``clk_main``, tree paths in the timing models,     202.7 to    158.7 to    132.9 to
rising edge                                        345.6 ps    263.7 ps    219.2 ps
``clk_main``, pin capacitance                      13.51 fF    13.69 fF    13.97 fF
``clk_main``, port-register skew (limit 58.1 ps)   21.1 ps     19.4 ps     18.0 ps
``clk_reg``, mean arrival at the registers         68.7 ps     50.1 ps     39.5 ps
``clk_reg``, tree paths in the timing models,      52.2 to     39.2 to     31.9 to
rising edge                                        57.2 ps     43.1 ps     35.2 ps
``clk_reg``, pin capacitance                       2.29 fF     2.38 fF     2.52 fF
``clk_reg``, port-register skew                    0.9 ps      0.8 ps      0.8 ps
Macro clocks ahead of the ungated flops, mean      82.2 ps     -           46.8 ps
=================================================  ==========  ==========  ==========

The port-register skew is the largest distance of a port register's
clock from the mean arrival, over the 152 port registers of ``clk_main``
and the 74 of ``clk_reg`` that the sign-off's port-skew check counts. The
clock-balance reports count 120 and 40. The two lists were compared
register by register on the frozen database of run 12, with the timer's
fan-in and fan-out of the data ports: 226 registers lie one timing stage
from a data port (scan ports too), 152 on ``clk_main`` and 74 on
``clk_reg``, the sign-off's counts, and the clock-balance reports' 160
all lie among them. Those reports take the registers on the worst
functional path of each link port, so they leave out 66: 15 of the 16
registers behind ``scan_in`` and 15 of the 16 ahead of ``scan_out`` (the
16th of each also meets a pilot input and is counted), the 32 ahead of
``reg_rdata``, 2 ahead of ``reg_ack``, and 2 ahead of ``tgt_ready`` and
``plt_ready``. The macro clock pins hang on the register tree
with their arrival advanced, to give the macros the hold they need at
their inputs (block specification, section 10). The advance is internal
and asks nothing of the chip.

The macro advance is the mean arrival of the 13 macro clock pins less
that of the ungated flops. The clock-balance reports were written at SS
and FF only. They take the late arrival at each clock pin and put the
ungated ``clk_main`` flops at 381.7 ps at SS and 224.4 ps at FF, so their
arrivals differ from the mean arrival in the table.

``clk_main`` enters below the centre of the core, where the tree's root
stands. Since run 19 the pin drives the trunk to the first tree buffer
without repeaters (block specification, section 10.1), so the pin's
capacitance includes that wire, 13.5 fF at SS, and the sign-off's
BUFx2_ASAP7_75t_R driver reaches the tree buffers' inputs at about 50 ps
at SS; in runs 09 to 17 three repeaters stood on it and the pin had about
3 fF. The ECO routes the clock nets again with the updated capacitance,
which puts the registers' mean arrival 9.0 ps later at SS than in the
frozen block of run 20 (348.3 ps).

----------------------------------------------------------------------
7  Resets
----------------------------------------------------------------------

The block has two asynchronous, active-low resets, listed below. Each is
asserted asynchronously and released synchronously by a reset
synchronizer in its own domain, and each domain also samples the other
domain's reset pin through two flops.

==============  ============================  ========  ==============================
Reset           Pin                           Domain    Minimum low
==============  ============================  ========  ==============================
``rst_main_n``  South edge, x = 76.668, M5    clk_main  40 ns, four ``clk_reg`` cycles
``rst_reg_n``   North edge, x = 20.604, M5    clk_reg   40 ns, four ``clk_reg`` cycles
==============  ============================  ========  ==============================

Both clocks must run while a reset is low, because the minimum length
counts the edges that carry a main reset into the register domain
(block specification, section 6). ``tgt_ready`` and ``plt_ready`` fall at
the assertion of ``rst_main_n`` without waiting for a clock edge. After
release the main-domain synchronizer lets go two or three ``clk_main``
edges after ``rst_main_n`` rises, and the two ready signals rise one edge
later. The state of every port during a reset is given in the interface
specification, section 8.4.

The constraints refer each reset pin to its own clock with zero input
delay, bound its paths to one ``clk_main`` period and remove its hold and
removal checks. The resets are held high in the shift mode.

----------------------------------------------------------------------
8  Port budgets
----------------------------------------------------------------------

The port delays of the sign-off configuration are listed below. Each is
the part of the clock period used outside the block, counted from the
mean clock arrival of section 6.2. The minimum input and output delay is
0 on every port. In sign-off every input is driven by a
BUFx2_ASAP7_75t_R and every output loaded with 4 fF.

=================================================  ====  ==========  ===========  ===========
Ports                                              Dir   Clock       Functional   Shift
=================================================  ====  ==========  ===========  ===========
``tgt_valid``, ``tgt_first``, ``tgt_data``         in    clk_main    410 ps       410 ps
``tgt_ready``                                      out   clk_main    410 ps       410 ps
``ifft_ready``                                     in    clk_main    520 ps       520 ps
``ifft_valid``, ``ifft_first``, ``ifft_data``      out   clk_main    520 ps       520 ps
``plt_valid``, ``plt_first``, ``plt_data``         in    clk_main    580 ps       580 ps
``plt_ready``                                      out   clk_main    580 ps       580 ps
``reg_req``, ``reg_write``, ``reg_addr``,          in    clk_reg     5 ns         5 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                         out   clk_reg     5 ns         5 ns
``scan_in``                                        in    clk_main    581 ps       5 ns
``scan_out``                                       out   clk_main    581 ps       5 ns
``rst_main_n``                                     in    clk_main    0            0
``rst_reg_n``                                      in    clk_reg     0            0
``scan_en``                                        in    -           Held at 0    Held at 1
=================================================  ====  ==========  ===========  ===========

``ifft_ready`` controls the output register and the FIFO read in the
same cycle, so it is not registered at the port. ``tgt_valid`` and
``tgt_first`` also reach the ready register directly. ``tgt_ready``,
``plt_ready`` and ``reg_ack`` pass one AND gate with their domain's reset
after the register. The time left inside the block for each link is
derived in the block specification, section 11.3.

The timing models are written without a driver on the inputs, so that
the chip's own driver is not counted twice. The hand-off constraints
stand alone. Each port budget in them refers to the clock pin of the
register nearest the mean clock arrival at TT, resolved when the file is
written, so the file is read without the sign-off command (interface
specification, section 9.2). Its times are in ps, and it keeps the
driving cell and the load of sign-off.

----------------------------------------------------------------------
9  Scan and shift mode
----------------------------------------------------------------------

Every functional flop except the four of the reset synchronizers is a
scan flop, stitched into 16 chains from ``scan_in[c]`` to
``scan_out[c]``. The scan structure is listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Chains                     16, balanced to within one flop
Scan enable                ``scan_en``, 1 in the shift mode and 0 in functional
                           operation
Clock gates                Open while ``scan_en`` is 1
Shift clocks               ``clk_main`` and ``clk_reg``, both 10 ns (100 MHz)
Scan port budgets          5 ns in and out against ``clk_main``, half the shift
                           period
Resets                     Held high during shift
Lockup latches             DLLx1, where a chain passes from one clock tree to
                           the other
=========================  ====================================================

The chains are listed below, as stitched in run 09. Runs 13, 17 and 19
stitched chains of the same lengths and crossings, and the ECO keeps
them. Every flop passes the shifted bit
through its inverting output, so a chain of odd length delivers its data
inverted at ``scan_out``.

==============================  ===============  ==============  ==========  ======
Chains                          Flops            Lockup latches  Output      Run
==============================  ===============  ==============  ==========  ======
0, 3, 7                         635 each         None            Inverted    run 09
2                               634, of which    2               True        run 09
                                79 on clk_reg
1, 4 to 6, 8 to 15              634 each         None            True        run 09
All                             10,147           2               -           run 09
==============================  ===============  ==============  ==========  ======

In the shift mode both clocks are timed together, in phase at their pins.
Chain 2 passes from ``clk_main`` to ``clk_reg`` and back, each time
through a lockup latch that opens on the low half of the launching clock,
so both crossings keep about half a shift period of setup and hold. Their
worst slacks over the SS, TT and FF corners of the sign-off of the ECO
on run 20 are listed below.

=============================================  ==========  ==========
Crossing                                       Setup       Hold
=============================================  ==========  ==========
``clk_main`` to ``clk_reg`` (latch 2_0)        +4.489 ns   +5.203 ns
``clk_reg`` to ``clk_main`` (latch 2_1)        +5.036 ns   +4.791 ns
=============================================  ==========  ==========

A ``clk_reg`` edge that arrives later than the ``clk_main`` edge takes its
delay from the first crossing's hold and the second's setup, and one that
arrives earlier takes it from the first's setup and the second's hold. The
chip's two test clocks must therefore rise at the block's pins within 4 ns
of each other in the shift mode, which keeps at least 0.48 ns of these
slacks. Outside the chains the two clocks meet only at the functional
crossings, whose D and enable pins capture nothing while ``scan_en`` is
high.

The shift-mode figures of the ECO's database, from which the views are
written, are listed below.

================================================  =============  ==================
Figure                                            Value          Run
================================================  =============  ==================
Flush of all 16 chains                            Passes over    ECO on run 20
                                                  731 cycles
Worst setup slack in the shift mode, SS           +557.7 ps      ECO on run 20
Worst hold slack in the shift mode, FF            +4.2 ps        ECO on run 20
================================================  =============  ==================

The timing models describe the functional mode only. The shift mode is
covered by its own constraints in the views of the interface
specification, section 9. Capture cycles run with ``scan_en`` low under
the functional constraints, and no separate capture mode is signed off.

----------------------------------------------------------------------
10  Estimates and open figures
----------------------------------------------------------------------

10.1  Estimates
===============

The SRAM has only a typical timing view and an abstract without layout.
Every figure that rests on them is an estimate, as listed below.

===========================================  =====================================================
Figure                                       Rests on
===========================================  =====================================================
Timing of every path into, out of or         The typical Liberty of fakeram_256x128, used at SS
through a macro, at every corner             and FF with a 10 % derate
Minimum period of the macros                 The same Liberty
Macro clock advance and hold at the macro    The macros' 50 ps hold from the same Liberty
inputs
Timing models at SS and FF                   The same typical macro view, loaded at every corner
Power of the macros and of the block         The macro's Liberty power plus 3 mW per macro
(section 3.3)
Static drop (section 3.3)                    That power
DRC and LVS over the macros                  The macro's abstract. The layout holds the macros as
                                             empty cells, and the chip receives no layout for
                                             them.
===========================================  =====================================================

10.2  Not measured
==================

The figures listed below were open before run 09. The state of each is
given in the table.

===========================================  =====================================================
Figure                                       State
===========================================  =====================================================
``clk_main`` insertion delay and skew with   Measured in run 09 and again on the ECO's
the pin below the centre of the core         database (section 6.2)
Static drop with the pin below the centre    Measured in run 09 and again on the ECO's
of the core                                  database (section 3.3)
Abstract with ``clk_main`` below the         Written from the final database, so every pin stands
centre of the core                           where the floorplan placed it. The abstract written
                                             from the ECO's database reads back with its 217
                                             pins (``make handoff``).
Abstract with the L outline                  Written. M1 to M8 are obstructed within the L only,
                                             the notch is free and every M8 and M9 strap is a
                                             pin (section 4).
Timing, power and drop of the database       Given in these notes (sections 3.3, 6.2 and 9) and
after the kit-update ECO                     in the ECO's run record
Dynamic drop and current density             Not analysed
Slew limit at the clock and reset pins       Not set. Sign-off assumes a BUFx2_ASAP7_75t_R driver.
Keep-out for the chip outside the die        Not derived
DRC of the whole die                         The deck ran on 120 of the die's 600 windows in
                                             each sign-off run
LVS with device extraction                   Not run. The kit has no LVS deck, so the layout's
                                             wires were traced to the cells' pins.
===========================================  =====================================================
