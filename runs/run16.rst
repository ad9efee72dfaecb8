Run 16: a track through every edge pin, stopped in detailed routing again
=========================================================================

Run 16 is ``make gds FLOW_THREADS=14`` at commit a1ff756 in the clone of runs 14 and 15, reusing their synthesis
and redoing every stage from the floorplan, on fourteen threads from placement on. The east and west groups
started 0.008 um above a multiple of 0.192 um, the phase of the notch's pins in runs 09 to 13, so an M4 track ran
4 nm from each M4 pin's centre and an M6 track 8 nm from each M6 pin's. The router's warnings that a pin had no
point on the routing grid (DRT-0421) were gone, but global routing and the tree ended as before (setup +30.0 ps at
SS, hold +17.0 ps at SS and +10.1 ps at FF, no overflow), and the first detailed iteration (16,866 violations)
again ended in DRT-0206, now on 18 nets, ``tgt_first`` with the 17 of runs 14 and 15::

    Error: tgt_valid 1 pin not visited #guides = 13
    frPathSeg: begin (224508 121452 ) end ( 224508 121544 ) layerNum 10
    frVia: at ( 224508 121544 )
    VIA VIA34 DEFAULT

So the pins' place along y was not the cause. Along x, the 3:2 die puts the notch edge at x = 224.694, 0.378 um
west of run 13's 225.072, which is half the 0.036 um M3 track pitch and 7.875 M5 pitches. The table below gives
where the tracks cross a 0.2 um pin, counted from its inner end.

=====================================  ==================  ==================
Track                                  Run 13 (x 224.872)  Runs 14 to 16
                                                           (x 224.494)
=====================================  ==================  ==================
First M3 track (0.009 + 0.036 n)       29 nm               11 nm
First M5 track (0.012 + 0.048 n)       20 nm               14 nm
=====================================  ==================  ==================

A via on the first tracks then overhangs the pin's inner end by 9 nm, from M3 (VIA34, 20 nm half enclosure on M4)
and from M5 (VIA45, 23 nm), where run 13's VIA34 lay inside the pin. In every failed route the path reached the pin
on M5 at x = 224.508 and ended in a VIA34.

Commit e84b1bc makes the notch's M4 pins 0.254 um deep. Their inner end at x = 224.440 lies 0.432 um west of run
13's, three times the common pitch of the M3 and M5 tracks, so the tracks cross them from the inner end exactly as
in run 13. A detailed route of run 16's global-route database with the 18 pins so deepened was run as a trial
before run 17 (section 2 of runs/run17.rst). Nothing of run 16 was signed off.
