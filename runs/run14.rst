Run 14: the 3:2 die and the fixed coefficient store, stopped in detailed routing
=================================================================================

1 Build
-------

Run 14 is ``make gds`` in a fresh clone at commit 363e9f8, with the fixed coefficient store of commit 0e0e33c in
the work tree, on eight threads from an empty build folder. It is the first layout of the die that is 3:2 with
a notch of W/4 by 2H/5 (block specification, section 9.1). The floorplan printed::

    floorplan: die 299.592 x 199.728 um, notch 74.898 x 80.118 um, core 295.272 x 195.408 um
    floorplan: cells 9285.7 um2, macros 18258.2 um2, core 51697.8 um2, utilization 53.28%

Placement, the scan stitch (16 chains, 2 lockup latches) and the clock tree ran as in run 13. Global routing
left no overflow and 633,513 um of wire, with setup at +30.3 ps at SS and hold at +27.4 ps at SS and +11.9 ps at
FF on placement parasitics.

2 Detailed route
----------------

The detailed router's first iteration ended with 16,688 violations, and its connectivity check then stopped the
stage::

    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

A second run of the stage on the same global-route database, with its console kept, named the nets::

    Error: tgt_data[13] 1 pin not visited #guides = 9
    Error: tgt_valid 1 pin not visited #guides = 13

All 17 are the M4 pins on the notch's inner edge (``tgt_valid`` and the odd ``tgt_data`` bits). Each route ended
on M5 above its pin with a VIA34 in the place of the VIA45 that would have reached the pin. The router had
warned of these pins, as of every vertical-edge pin off its track (DRT-0421, DRT-0422). The new outline put the
notch's M4 pins 2 nm above an M4 track (0.012 um plus a multiple of 0.048 um). On the west edge, whose M4 pins
stood 20 nm above a track and whose M6 pins 16 nm above one, the router connected every pin.

3 Fix
-----

Commit 29346ee started each group on the east and west edges at the phase of the west edge's pins, which run 15
tried and which failed in the same way (runs/run15.rst). Commit d992e73 then gave every vertical-edge pin a track
of its own layer through it, and run 16 is the layout with that fix.

Nothing of run 14 was signed off.
