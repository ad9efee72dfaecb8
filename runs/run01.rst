Run 01: first synthesis and placement of the full RTL
=====================================================

1 Result
--------

The full RTL was synthesized, floorplanned, swapped to scan flip-flops and placed. Setup at SS met the clock
after detailed placement with ideal clocks, and every stage check passed. The run is superseded by run 02, because
two findings below changed the RTL and the flow.

The figures of each stage are listed in the table below.

================================  ==============================
Item                              Run 01
================================  ==============================
Logic cells after synthesis       84,422 (8,018 buffers apart)
Standard-cell area at synthesis   11,599 um2
SLVT share at synthesis           25.5%
Core W x H                        306.45 x 204.29 um
Core area, starting utilization   56,344 um2, 52.99%
Flip-flops swapped to SDFHx1      11,010 (4 reset flops kept)
Placed standard cells             88,751 and 7,331 taps
WNS / TNS at SS, placed           +7.6 ps / 0
================================  ==============================

2 Cell count
------------

The inversion engine came out at 41,863 logic cells against the plan's 17,000, and the apply engine at 32,612
against 23,000. The count was reported to the unit owners, and the inversion engine was reduced before run 02.
The block's limit is 100,000 cells, and run 01 placed 96,082 including taps and ties, so the margin for the clock
tree and hold buffers was too small.

3 Port buffers on barred cells
------------------------------

The stage scripts read the Liberty files directly and did not apply the synthesis don't-use list, so
``buffer_ports`` chose a barred cell::

    [INFO RSZ-0027] Inserted 110 HB3xp67_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 69 HB3xp67_ASAP7_75t_L output buffers.

The list is now passed from ``flow/flow.mk`` to every stage and applied in ``flow/load.tcl`` after the database
is read.

4 Power grid
------------

pdngen builds no stacked via through a layer that carries straps of the same grid. With M8 and M9 straps in one
grid, every rail was reported as an open channel and the grid was refused::

    [WARNING PDN-0178] Remaining channel (65.6100, 99.8910) - (80.0820, 104.2290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid is therefore built in two steps. pdngen makes the rails, the M9 straps and the stacks to the rails and to
the macros' M4 pins, and ``flow/pdn.tcl`` then draws the M8 straps, each centred on a rail of its own net so that
it clears the stack pads of the other net. The register pins at the north edge also blocked the stacks of the edge
rail in channel 0, so the pins now skip the M9 strap positions. ``check_power_grid`` passes on both nets after
detailed placement.

5 Unchecked
-----------

Hold, global routing overflow and DRC were not measured in this run. The placer's own routability estimate showed
9.5% of the global-routing tiles over capacity (GPL-0042), which global routing has yet to confirm.
