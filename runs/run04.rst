Run 04: first clock tree and routing
====================================

1 Result
--------

The placed database of run 03 was stitched into 16 scan chains, given its clock trees and routed globally with
no overflow. Detailed routing stopped at 20% on six port nets whose pins it could not reach, so the run produced no
routed database. The figures at global route are listed in the table below.

=======================================  ===========================
Figure                                   Run 04, global route
=======================================  ===========================
Instances                                80,569
Setup WNS / TNS at SS                    +9.8 ps / 0
Hold at SS / FF                          +28.1 ps / +10.0 ps
Overflow                                 0 (16.7% of resources)
clk_main flop latency at SS              388 to 469 ps
Macro clock ahead of the flop mean       48 to 114 ps at SS
Delay cells added by hold repair         2,057 (0 at macro inputs, 1,503 on scan inputs)
Port registers from the mean arrival     27 ps at worst
Clock-pin slew at TT                     98 ps at worst, 142 pins over 60 ps
SLVT share                               21.26%
=======================================  ===========================

The macros' clock pins were taken off the tree builder and hung on the register tree afterwards, each channel
through one BUFx12 fed from a tree net chosen by its arrival. The macros then clock 48 to 114 ps ahead of the
flops, so no hold buffer was needed at any of the 1,666 timed macro inputs (R12 of the design review).

2 Failure
---------

The detailed router stopped on the first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net plt_ready in worker of routeBox ( 167580 0 ) ( 171570 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net plt_data[8] in worker of routeBox ( 175560 0 ) ( 179550 3990 ).

The six nets (``plt_ready``, ``plt_data[8]``, ``[18]``, ``[26]``, ``reg_rdata[30]``, ``reg_wdata[28]``) all end on
M7 pins of the north and south edges that lie within about 2 um of an M9 strap, whose stacked vias to the edge rail
and the M8 strap near the edge leave the pin no access point. Moving the cells on these nets two rows inward did not
help, so the pins themselves were the cause.

3 Fix
-----

Pins on the horizontal edges are now placed on M5 tracks only, still clear of the M9 straps, with the register
port at a pitch of two M5 tracks. The floorplan check accepts the change, and run 05 repeats the flow from the
floorplan.

4 Not checked
-------------

The clock-pin slew at TT was over the kit's 60 ps limit on 142 pins of clock-gated branches of the pilot
accumulator; this run made no attempt to fix it. The shift mode was repaired only through the free ``scan_en`` and
not timed in a session of its own.
