Release run on the kit-update ECO of run 19
===========================================

``make release FLOW_THREADS=12`` at commit ad324b8, in run 19's clone, ran ``signoff run signoff/albion_ota_eco.toml
-j 12 --release --out build/signoff/release`` whole on the ECO'd database of run 19 (runs/eco_run19.rst), after
that configuration's recorded run (``make record-eco``) had written its figures to runs/signoff.csv; ``make
handoff`` and the ECO's own checks ran beside it and read the same database. With ``--release`` every check runs
and an open item fails; signoff/pending is empty. The run took 32 minutes (20:36 to 21:08 UTC) and ended in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks are listed below, with their items.

===========  =======  =================
Check        Verdict  Items
===========  =======  =================
lock         PASS     1 of 1
size         PASS     2 of 2
structure    PASS     7 of 7
design       PASS     14 of 14
bench        PASS     16 of 16
coverage     PASS     3 of 3
equiv        PASS     6 of 6
frozen       PASS     7 of 7
crossings    PASS     6 of 6
lvs          PASS     7 of 7
placement    PASS     4 of 4
grid         PASS     7 of 7
electrical   PASS     13 of 13
parasitics   PASS     3 of 3
slack        PASS     42 of 42
corners      PASS     14 of 14
rtl          PASS     7 of 7
macros       PASS     7 of 7
power        PASS     4 of 4
gatesim      PASS     24 of 24
drc          PASS     3 of 3
constrained  PASS     19 of 19
clocks       PASS     16 of 16
exceptions   PASS     3 of 3
sdc          PASS     21 of 21
mutants      PASS     2 of 2
ir           PASS     2 of 2
routing      PASS     6 of 6
goals        PASS     4 of 4
record       PASS     18 of 18
antenna      N/A      the kit has no antenna rules
rebuilt      N/A      no [[rebuilt]] view is listed
levels       N/A      no macro is a hardened block with a gds and no netlist
faults       N/A      no [[fault]] is listed for this run
===========  =======  =================

The record check compared the run's figures with the ECO rows of runs/signoff.csv written 24 minutes earlier by the
recorded run on the same database, so it shows that the two runs agree, not that the figures hold across builds.
The mutants check keeps its two control survivors (93 and 111), which runs/mutants.rst proves unobservable.
