Run 15: edge pins at a new track phase, stopped in detailed routing again
=========================================================================

Run 15 is ``make gds`` at commit 29346ee in the clone of run 14, on eight threads, reusing run 14's synthesis
(same netlist) and redoing every stage from the floorplan. The east and west pin groups started 0.080 um above a
multiple of 0.192 um, which put their M6 pins on M6 tracks and their M4 pins 20 nm above an M4 track, the phase
that the west edge had routed at. The tree and global route ended close to run 14: setup +30.6 ps at SS and hold
+28.1 ps at SS and +11.0 ps at FF on placement parasitics, no overflow.

The detailed router's first iteration ended with 16,882 violations and the same stop (DRT-0206) on the same 17
pins, ``tgt_valid`` and the odd ``tgt_data`` bits, all M4 pins on the notch's inner edge::

    Error: tgt_valid 1 pin not visited #guides = 13
    frPathSeg: begin (224508 121548 ) end ( 224508 121616 ) layerNum 10
    frVia: at ( 224508 121616 )
    VIA VIA34 DEFAULT

Each route ran on the M4 track below the pin, climbed to M5 at x = 224.508 and ended at the pin's centre in a
VIA34, the access via from M3 below, so nothing joined the M5 wire to the pin. The west edge's M4 pins at the same
phase were all connected. Neither phase gave the notch's M4 pins a track through the pin, and the router's
off-grid access failed on that edge both times. In runs 09 to 13 the notch's group started 0.008 um above a
multiple of 0.192 um, with an M4 track 4 nm from each M4 pin's centre and an M6 track 8 nm from each M6 pin's.

Commit d992e73 puts both vertical groups at that phase. Run 16 is the layout with it.

=========================  ==========================  ==========================  ==========================
Group                      Run 14, first pin (M4)      Run 15, first pin (M4)      Run 16, first pin (M4)
=========================  ==========================  ==========================  ==========================
``tgt_*``, x = 224.694     y = 121.610, 2 nm above     y = 121.616, 20 nm above    y = 121.544, 4 nm below
                           an M4 track                 an M4 track                 an M4 track
``ifft_*``, x = 0          y = 73.568, 20 nm above     y = 73.616, 20 nm above     y = 73.544, 4 nm below
                           an M4 track                 an M4 track                 an M4 track
=========================  ==========================  ==========================  ==========================

Nothing of run 15 was signed off.
