Run 05: M5 edge pins and the first detailed route
=================================================

1 Result
--------

The flow was run again from the floorplan with the pins of the north and south edges on M5 tracks (run 04). Global
routing had no overflow and the detailed router now reached every pin, but after three iterations it still had
18,199 violations, most of them shorts on M3, and at about 20 minutes an iteration it could not finish in this
session. No routed database, GDS or whole sign-off run came from it. The figures are listed in the table below.

=======================================  ===========================
Figure                                   Run 05
=======================================  ===========================
Instances after global route             80,472
Setup WNS / TNS at SS, global route      +9.0 ps / 0
Hold at SS / FF, global route            +24.2 ps / +10.0 ps
Overflow, global route                   0 (16.64% of resources)
Macro clock ahead of the flops at SS     35 to 89 ps by channel
Port registers from the mean arrival     13.5 ps at worst (clk_main)
Clock-pin slew at TT                     109.2 ps at worst (limit 60 ps)
Detailed route violations, iteration 0   36,477
Detailed route violations, iteration 1   19,046
Detailed route violations, iteration 2   18,199
Peak memory of the detailed router       37.9 GB
=======================================  ===========================

2 Detailed route
----------------

The violations after iteration 2 are listed by layer below. Shorts on M3 are 75% of them::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6     M7
    CutSpcTbl            0      0      0    125      0     24      0      3      1      0
    EOL                  0    349    107      0     16      0      1      0      0      0
    Metal Spacing       25     78   1145      0     68      0     68      0      0      1
    Recheck              9    278    226      0     30      0      0      0      0      0
    Short                0    172  13610      6     15      0      2      0      0      0
    eolKeepOut           0   1599    154      0     74      0     13      0      0      0

Global routing used 16.6% of the resources with one adjustment of 0.25 on M2 to M7, so it saw no congestion that the
detailed router then met on M3. The global route therefore underestimates M3, the first vertical layer above the
pins. The next run sets larger adjustments on M2 and M3 in global routing (which moves demand onto M4 to M7), reads
the congestion map and the placement picture for hot spots, and judges the result at global route before it starts
detailed routing again.

3 Timing margin
---------------

The worst setup paths after the clock tree and global route are the inversion lane's product registers
(``u_inv/g_lane[0].u_lane/product_1_high[*]``), at +9 ps, which is below the 40 ps that the specification keeps on
multiplier paths for the kit update. The apply engine's worst path, into ``ready_q``, had +103 ps with placement
parasitics.

4 Not checked
-------------

The clock-pin slew at TT is over the 60 ps limit on leaves of the pilot accumulator's gated branches. The shift mode
was repaired only through the free ``scan_en``.
