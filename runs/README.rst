Implementation runs
===================

1 Runs
------

Each run of the flow that decided something is listed in the table below, newest last. Timing is setup at SS
and hold at SS and FF (the worse is given) with 5% OCV and 35 ps of uncertainty, with ideal clocks and placement
parasitics up to detailed placement and propagated clocks after the tree. Area is the standard-cell area without
macros and taps, and cells count every placed standard cell, taps included. A dash marks a figure that the run's
last stage does not measure. The DRC column gives the detailed router's violations after its last finished
iteration, where it ran. Runs 01 to 03 ran on scripts that had not landed yet; the commit column gives the RTL
they ran on, and the scripts landed in 2dd26d9 as run 03 used them. Run 12's hold figure is that of its first
sign-off; with the hold stage fixed (a3c62c5) on the same routed database, hold at FF was +1.6 ps. The area and
cell counts of run 12 were counted on that fixed database.

===  ==========  =======  ==============  ========  ========  =========  ========  ======  ========  ======
Run  Date        Commit   Stage reached   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Area um2  Cells
===  ==========  =======  ==============  ========  ========  =========  ========  ======  ========  ======
01   2026-12-25  7c730d8  detailed place  +7.6      0         \-         \-        \-      12,167    96,082
02   2026-12-25  0f1a916  detailed place  +95.6     0         \-         \-        \-      9,911     77,087
03   2026-12-25  e7ca748  detailed place  +95.6     0         \-         \-        \-      9,911     77,087
04   2026-12-25  2dd26d9  global route    +9.8      0         +10.0      0         \-      \-        80,569
05   2026-12-25  f38777d  global route    +9.0      0         +10.0      0         18,199  \-        80,472
06   2026-12-25  ae6fff6  GDS             +39.9     0         -2.0       0         0       \-        80,501
07   2026-12-25  96ac0cb  GDS             +30.2     0         -8.1       0         0       \-        81,849
08   2026-12-25  272db6e  GDS             +26.7     0         +4.4       0         0       \-        80,048
09   2026-12-25  42f552b  GDS, sign-off   +43.9     0         +1.0       0         0       10,403    80,695
10   2026-12-26  2d0a64f  GDS, sign-off   +43.9     0         +0.2       0         0       10,403    80,695
11   2026-12-26  83cc37c  GDS, sign-off   +43.9     0         +0.6       0         0       10,403    80,695
12   2026-12-26  fc1ad93  GDS, sign-off   +51.1     0         -1.1       0         0       10,403    80,695
13   2026-12-26  ad2b5d4  GDS, sign-off   +44.0     0         +3.4       0         0       10,403    80,695
14   2026-12-27  363e9f8  detailed route  +30.3     0         +11.9      0         16,688  \-        \-
15   2026-12-27  29346ee  detailed route  +30.6     0         +11.0      0         16,882  \-        \-
16   2026-12-27  a1ff756  detailed route  +30.0     0         +10.1      0         16,866  \-        \-
17   2026-12-27  e84b1bc  GDS, sign-off   +56.2     0         -3.7       0         0       10,589    81,224
18   2026-12-27  66c68b3  detailed route  +28.1     0         +11.2      0         \-      \-        \-
19   2026-12-27  ad324b8  GDS, sign-off   +54.2     0         +4.0       0         0       10,563    81,010
20   2026-12-27  ca21fe4  GDS, sign-off   +50.2     0         +4.0       0         0       10,563    81,010
===  ==========  =======  ==============  ========  ========  =========  ========  ======  ========  ======

2 Records
---------

- ``run01.rst``: first synthesis and placement of the full RTL.
- ``run02.rst``: reduced inversion engine, pins inside the die.
- ``run04.rst``: scan chains, clock trees, global route; detailed route stopped on M7 edge pins.
- ``run05.rst``: M5 edge pins; detailed route left with 18,199 violations after three iterations.
- ``run06.rst``: narrow rail stacks and rebuffered clock leaves; routed with no violation and streamed.
- ``run07.rst``: renamed registers, drawn pins and vias, 20 um clock repeaters; the ECO stage's trials; sign-off
  checks that found a stale GDS and lost router patches.
- ``run08.rst``: scan ends on ungated flops, leaf repeaters on their flops, two-step ECO; routed and streamed.
- ``run09.rst``: outline as constants, clk_main below the core's centre, clock gates levelled, macro buffers
  between the straps; built from an empty build folder by ``make signoff``.
- ``run10.rst``: clock-gate delay chains trimmed by Vt on the routed database; one gate left over the bound.
- ``run11.rst``: the trim lengthens the hold paths that hold it back; every gate within the bound, every own
  check passed.
- ``run12.rst``: the whole block built from an empty build folder; its hold miss at FF, the fixed hold stage, and
  the sign-off of both configurations on its routed database.
- ``run13.rst``: both configurations built and signed off by one ``make signoff`` from an empty build folder, and
  where it departs from run 12.
- ``run14.rst``: the 3:2 die and the fixed coefficient store; detailed routing stopped on the notch's M4 pins.
- ``run15.rst``: the edge pins at a new track phase; detailed routing stopped on the same pins.
- ``run16.rst``: a track through every edge pin; detailed routing stopped on the notch's M4 pins again.
- ``run17.rst``: 0.254 um notch M4 pins; routed clean, and the frozen block's sign-off failed on four layout checks.
- ``run18.rst``: both of run 17's unlaid fixes with the old tree; detailed routing killed for want of memory.
- ``run19.rst``: trunk repeaters removed, leaves levelled, late chainless gates and the launch clock of paths
  over the skew bound trimmed by Vt; the frozen block signed off with every own check.
- ``eco_run19.rst``: the kit-update ECO on run 19 and its sign-off.
- ``release_run19.rst``: the release run of the ECO configuration on run 19.
- ``run20.rst``: both configurations built and signed off by one ``make signoff`` from an empty build folder,
  set against run 19, with the release run after it (release 2.0).
- ``eco_run13.rst``: the kit-update ECO on run 13 and its sign-off (release 1.0).
- ``release_run13.rst``: the release run of the ECO configuration on run 13 (release 1.0).
- ``worst_paths_eco_run13.rst``: the worst setup path at SS and hold path at FF of the ECO'd block of release 1.0.
- ``eco_run12.rst``: the kit-update ECO on run 12 and its sign-off.
- ``release_run12.rst``: the release run of the ECO configuration on run 12.
- ``worst_paths_eco_run12.rst``: the worst setup path at SS and hold path at FF of the ECO on run 12.
- ``tree_trial_run12.rst``: a trial that levelled the ungated tree's leaves, not adopted.
- ``eco_run11.rst``: the kit-update ECO on run 11, routed again whole, slew repair by Vt; its sign-off.
- ``release_run11.rst``: the release run of the ECO configuration.
- ``worst_paths_eco_run11.rst``: the worst setup path at SS and hold path at FF of the ECO'd block.
- ``signoff_run11.rst``: the whole sign-off run on run 11.
- ``eco_run09.rst``: the kit-update ECO on run 09, up to its detailed route, which did not converge.
- ``signoff_run06.rst``, ``signoff_run08.rst`` and ``signoff_run09.rst``: the whole sign-off runs on runs 06, 08
  and 09.
- ``worst_paths_run08.rst`` and ``worst_paths_run09.rst``: the worst setup path at SS and the worst hold path at
  FF of runs 08 and 09.
- ``mutants.rst``: coverage and mutants, and the tests that answered the survivors.

Run 03 repeated run 02 on a later RTL (top level and pilot store) with the final stage scripts. Its cell counts and
figures equal those of run 02, so it has no record of its own.

3 Generated files
-----------------

``synth_cells.rst`` holds the cell count of each unit from the latest synthesis. It is written by
``flow/count_cells.tcl`` at the end of ``make synth``.

``own_checks.txt`` and ``eco_own_checks.txt`` hold the verdict lines of the own checks of the frozen and of the
ECO'd block, written by ``make signoff`` (run 20's are committed). ``signoff.csv`` holds the figures that the
sign-off command's record check compares with, written by ``make record`` and ``make record-eco`` (on run 19).
