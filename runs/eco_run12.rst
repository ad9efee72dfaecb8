Kit-update ECO on run 12
========================

1 Result
--------

The kit-update ECO ran on the signed-off database of run 12 (runs/run12.rst) in ``make signoff`` at commit
a3c62c5, with the ECO scripts of the ECO on run 11 (runs/eco_run11.rst). It derives the kit update's layer RC and
extraction rules, replaces every banned instance, repairs timing under the new RC, legalizes the changed cells with
the others held, routes the whole block again along the global route's guides, extracts the result with the new
rules and checks the nets' slew. The database that is signed off and handed over is ``build/eco/eco_signoff.odb``.

The whole run of the ECO configuration (signoff/albion_ota_eco.toml) ended in::

    SIGNOFF PASS albion_ota_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the lock compared, the ``[frozen]`` table judged against run 12 (7 of 7) and the record check judged against
runs/signoff.csv (18 of 18). Every own check of the ECO'd block passed (runs/eco_own_checks.txt).

=========================================  ==========================  ==========================
Figure                                     Before (run 12)             After (ECO)
=========================================  ==========================  ==========================
Banned instances                           8,482                       0
Majority cells replaced by AO222x2         \-                          3,227 (2,157 RVT, 881
                                                                       SLVT, 189 LVT)
Logic cells                                73,648                      73,786
Cells added / removed                      \-                          138 / 0
Cells changed in function or size          \-                          3,236
Cells changed in Vt only                   \-                          38
SLVT share of cells                        20.12 %                     20.30 %
Setup at SS, kit's rules                   +51.1 ps                    \-
Setup at SS, updated rules                 +38.0 ps (flow's            +24.5 ps
                                           extraction)
Hold at FF, kit's rules                    +1.6 ps                     \-
Hold at FF, updated rules                  \-                          +3.6 ps
Power on the workload at TT                94.6 mW (kit's rules)       95.1 mW
Static drop VDD / VSS                      0.40 / 0.56 % (kit's        0.40 / 0.57 %
                                           rules)
Signal wire length                         490,725 um                  492,609 um
Detailed-route violations                  0                           0
Clock gates over 30 ps at SS, worst        0, +23.2 ps                 0, +26.8 ps
Path skew under 150 ps of slack, worst     +28.9 ps (141 paths)        +29.0 ps (373 paths)
=========================================  ==========================  ==========================

The worst setup slack of each path class at SS is listed below (ps), from ``checks/path_classes.py`` on the sign-off
command's parasitics of each database.

=========================  ========================  ===================
Class                      Before, kit's rules       After, updated rules
=========================  ========================  ===================
coefficient read           +296.2                    +280.0
apply multiplier pipeline  +627.6                    +569.2
inversion lane             +51.1                     +24.5
inversion control          +106.0                    +81.5
pilot accumulation         +131.0                    +103.0
link ports                 +131.6                    +123.5
clock-domain crossings     +460.7                    +439.8
=========================  ========================  ===================

The update as a whole took 26.6 ps from the worst setup path at SS (+51.1 to +24.5 ps), 13.1 ps of it through the
capacitance alone on the flow's extraction, within the 40 ps that the plan keeps for it (section 12). On run 11 it
took 16.2 ps. The worst path after the ECO runs in the inversion lane, from ``operand_2[17]``.

2 Route
-------

The route session destroyed the wires of 64,316 nets and routed them again along their guides (10,775 of them
changed), and the detailed router ended with no violation. The route took 75 minutes on eight threads.
