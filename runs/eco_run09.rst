Kit-update ECO on run 09
========================

1 Result
--------

The kit-update ECO ran by ``make kit-eco-gds`` on the signed-off database of flow run 09 (runs/run09.rst), in the
build folder that ``make signoff`` had filled. It derives the kit update's layer RC and extraction rules, replaces
every banned instance, repairs timing under the new RC, legalizes the changed cells with the others held, routes the
changed nets and extracts the result with the new rules. In this session it reached the detailed route, which did
not converge (section 3). The figures before the ECO and after its repair and global route are listed below, from
the ECO's own report (``build/eco/reports/eco.rpt``).

=========================================  ====================  ====================
Figure                                     Before the ECO        After, before route
=========================================  ====================  ====================
Banned instances                           8,480                 0
MAJx2 / MAJx3 (L, R, SL)                   189, 2,157, 880 / 1   0
One-site SLVT fillers                      5,253                 placed again as RVT
Replacements by AO222x2 (R, SL, L)         \-                    2,157, 881, 189
Replacements made faster on missing paths  \-                    61 to AO222x2 SLVT,
                                                                 59 to OR2x2 and
                                                                 AO22x2 SLVT
Setup at SS, kit's rules, extraction       +43.9 ps              \-
Setup at SS, updated rules, extraction     +31.5 ps              \-
Setup at SS, global-route estimate         +12.6 ps              +5.5 ps
Hold at SS / FF, global-route estimate     +33.5 / +12.1 ps      +33.5 / +12.1 ps
SLVT share of cells                        20.10 %               20.29 %
Cells legalized, the others held           \-                    3,374
Nets routed again                          \-                    10,775 to 10,946
=========================================  ====================  ====================

The worst setup slack of each path class of the signed-off database, with full extraction under the kit's rules
and under the updated ones, is listed below (ps). The capacitance rise alone takes 12.4 ps from the worst path.

=============  ===========  ==============
Class          Kit's rules  Updated rules
=============  ===========  ==============
Port           +123.8       +109.4
Multiplier     +43.9        +31.5
Inversion      +59.9        +46.8
Pilot          +135.3       +104.7
Apply          over 300     +299.7
Macro          over 300     over 300
=============  ===========  ==============

The ECO did not reach a routed database in this session. Its detailed route is described in section 3, and no
figure after routing (setup, hold, power, drop, wire length or DRC) exists.

2 Derived rules
---------------

``eco/derive_kit.py`` writes the layer RC and the extraction rules into ``build/eco/kit`` from the platform's own
files at build time, and prints the kit's figure beside the derived one for each layer, as listed below.

=============  ===================  ===================  =======
Layer          Kit (pF/um)          Derived (pF/um)      Factor
=============  ===================  ===================  =======
M1             1e-10                1.12e-10             1.12
M2             1.84542E-01          2.06687E-01          1.12
M3             1.53955E-01          1.72430E-01          1.12
M4             1.89434E-01          2.04589E-01          1.08
M5             1.71593E-01          1.85320E-01          1.08
M6             1.76146E-01          1.90238E-01          1.08
M7             1.47030E-01          1.58792E-01          1.08
Signal wire    1.73323E-01          1.94122E-01          1.12
Clock wire     1.44549E-01          1.56113E-01          1.08
=============  ===================  ===================  =======

In the extraction rules the coupling and fringe terms of every pattern table of M1 to M3 are scaled by 1.12 and
those of M4 to M7 by 1.08, and the script checks the sums of each layer's terms, as listed below. M8, M9 and the
pad layer keep the kit's figures.

=====  ======  =====  ============  ============  ======
Layer  Tables  Terms  Kit sum       Derived sum   Factor
=====  ======  =====  ============  ============  ======
M1     20      320    0.00667167    0.00747227    1.1200
M2     28      488    0.0138619     0.0155253     1.1200
M3     34      608    0.015575      0.017444      1.1200
M4     38      680    0.020224      0.0218419     1.0800
M5     40      704    0.0207129     0.02237       1.0800
M6     40      654    0.0224003     0.0241923     1.0800
M7     38      556    0.0196337     0.0212044     1.0800
M8     34      410    0.0136684     0.0136684     1.0000
M9     28      408    0.0131701     0.0131701     1.0000
=====  ======  =====  ============  ============  ======

Resistance terms and the RESOVER tables are unchanged, which the script checks line by line.

3 Detailed route
----------------

The route session routes only the changed nets: every other net keeps its wires and loses its guide. Each
attempt used about 30 GB and eight threads.

=======  ==========================================  ==============================================================
Attempt  Nets routed                                 Outcome
=======  ==========================================  ==============================================================
1        10,775                                      Stopped 30% into the first pass with DRT-1231, no access point
                                                     on ``u_pilot_acc/count[14]/SI``, an unchanged flop beside
                                                     moved cells, at commit 2d7338d and again at c09dff5, whose
                                                     make rule then lists the pin and runs the session again
2        10,870, with 95 nets around that pin        Stopped in its third pass with DRT-1231 on
                                                     ``u_apply/g_column[3].u_column/u_mult_iq/row_q[28]/SE``
3        10,946, with 171 nets around both pins      11,500 violations after the first pass, 1,785, 1,453, 670,
                                                     592, 558, 544, 543 and then 542 in every pass from the ninth
=======  ==========================================  ==============================================================

The main flow's route of run 09 fell from 16,454 violations to 0 over 49 passes, and its later passes took under a
minute each. The ECO's third attempt spent three to ten minutes a pass and stood at 542 violations from its ninth
pass on when this record was written. Its report after the tenth pass lists 448 metal-spacing violations, 76
shorts and 18 end-of-line violations, 181 on M1, 358 on M2 and 3 on M3, between pairs of signal nets in the
inversion lane and the apply multipliers, where the replacements sit. The cause that this suggests, not yet
confirmed, is that the kept nets have no guides and so are fixed obstacles to the router: the AO222x2 that replaces
a MAJx2 has six inputs for three, and its pins can be reached only where the kept wires of its neighbours leave
room. Giving the nets of the cells next to each replacement their guides back, so that they are routed again too,
is the next attempt. The third attempt was stopped after its twelfth pass, at 541 violations, to leave the
machine to the last checks of the session.

4 Sign-off
----------

The ECO configuration, signoff/albion_ota_eco.toml, was not run on run 09's ECO, since no routed ECO database
exists. On the trial database of run 08, with the changed nets unrouted, ``--only frozen`` passed 7 of 7 items
(ports, pins, pin order, outline, clock tree, M8 and M9) and the timing checks ran with the derived rules at all
three corners.

5 Not done
----------

- The ECO's detailed route did not converge, so the ECO configuration is not signed off and no hand-off view comes
  from an ECO'd database (signoff/pending).
- The own checks of the ECO'd block (no banned instance, SLVT share, scan flush and four-state check on its
  netlist) ran on the trial of run 08 only. checks/banned_cells.py failed there with 8,516 banned instances on the
  signed-off database and passed on the trial's.
- Two causes are open. Pins of unchanged cells next to moved ones lose their access points, which each attempt
  answers by routing the nets around one more pin again, and M1 and M2 around the replacements stay congested
  against the kept wires (section 3).
