Implementation runs
===================

1 Runs
------

Each run of the flow that decided something is listed in the table below, newest last. Timing is setup at SS
with 5% OCV, 35 ps of uncertainty and ideal clocks, from placement parasitics. Area is the standard-cell area
without macros and taps, and cells count every placed standard cell, taps included. A dash marks a figure that
the run's last stage does not measure. The repository had no commit when these runs were made.

===  ==========  ======  ===============  ========  ========  ====  ========  ===  ========  ======
Run  Date        Commit  Stage reached    WNS (ps)  TNS (ns)  Hold  Overflow  DRC  Area um2  Cells
===  ==========  ======  ===============  ========  ========  ====  ========  ===  ========  ======
01   2026-12-25  none    detailed place   +7.6      0         \-    \-        \-   12,167    96,082
02   2026-12-25  none    detailed place   +95.6     0         \-    \-        \-   9,911     77,087
03   2026-12-25  none    detailed place   +95.6     0         \-    \-        \-   9,911     77,087
===  ==========  ======  ===============  ========  ========  ====  ========  ===  ========  ======

2 Records
---------

- ``run01.rst``: first synthesis and placement of the full RTL.
- ``run02.rst``: reduced inversion engine, pins inside the die.

Run 03 repeated run 02 on a later RTL (top level and pilot store) with the final stage scripts. Its cell counts and
figures equal those of run 02, so it has no record of its own.

3 Generated files
-----------------

``synth_cells.rst`` holds the cell count of each unit from the latest synthesis. It is written by
``flow/count_cells.tcl`` at the end of ``make synth``.
