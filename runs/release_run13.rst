Release run on the kit-update ECO of run 13
===========================================

``make release`` at commit ad2b5d4 ran ``signoff run signoff/albion_ota_eco.toml -j 8 --release --out
build/signoff/release`` whole on the ECO'd database of run 13 (runs/eco_run13.rst), right after that clone's
``make signoff`` from an empty build folder; ``make handoff`` and ``make picture-eco`` ran beside it in the same
clone and read the same database. With ``--release`` every check runs and
an open item fails. signoff/pending at that commit held one row of the project's own key
(``project:reproduction``), which names no check of the command; the run counted nothing open. The row was
removed from the repository after ``make signoff`` had passed. The run took 40 minutes (23:13 to 23:53 UTC) and ended in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report (``build/signoff/release/report.json``) gives the verdict PASS with the release bars applied and no
check left out. The checks are listed below.

===========  =======  ================================================================================
Check        Verdict  Items and notes
===========  =======  ================================================================================
lock         PASS     1 of 1
design       PASS     14 of 14
bench        PASS     16 of 16
coverage     PASS     3 of 3
mutants      PASS     2 of 2 (survivors 93 and 111, control, proved unobservable in runs/mutants.rst)
gatesim      PASS     24 of 24
size         PASS     2 of 2
equiv        PASS     6 of 6 (against the frozen synthesized netlist, with scan_en = 0)
rtl          PASS     7 of 7
structure    PASS     7 of 7
crossings    PASS     6 of 6
frozen       PASS     7 of 7 (ports, pins, pin order, outline, clock tree, M8, M9 against run 13)
placement    PASS     4 of 4
macros       PASS     7 of 7
grid         PASS     7 of 7
routing      PASS     6 of 6
power        PASS     4 of 4
ir           PASS     2 of 2
drc          PASS     3 of 3 (the deck ran on 126 of the die's 630 windows)
lvs          PASS     7 of 7
corners      PASS     14 of 14 (the derived extraction rules at SS, TT and FF)
parasitics   PASS     3 of 3
slack        PASS     42 of 42
clocks       PASS     16 of 16
electrical   PASS     13 of 13
sdc          PASS     21 of 21
constrained  PASS     19 of 19
exceptions   PASS     3 of 3
goals        PASS     4 of 4
record       PASS     18 of 18, against runs/signoff.csv
antenna      N/A      the kit has no antenna rules
rebuilt      N/A      no [[rebuilt]] view is listed
levels       N/A      no hardened block
faults       N/A      no [[fault]] is listed
===========  =======  ================================================================================

The record check compared the run's figures with runs/signoff.csv, which still holds those of run 11 and its ECO,
and found every one within its tolerance (setup +27.3 against +27.7 ps, hold +5.6 against +2.3 ps, power 95.09
against 95.09 mW), so the file was not renewed.
