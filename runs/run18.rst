Run 18: both committed layout fixes with the old tree, stopped in detailed routing by memory
============================================================================================

Run 18 is ``make gds FLOW_THREADS=8`` at commit 66c68b3 in a fresh clone, with the synthesis of run 17's build
copied in (the same RTL and synthesis scripts, so the same digest) and every later stage redone on eight threads.
It holds the two fixes that run 17 left unlaid: a buffer at every unbuffered scan input (b1a346c) and the vertical
pin groups at the west edge's track phase of runs 09 to 13, with the M6 pins on their tracks (01da6a9).

The scan stitch put 16 chains of 634 and 635 flops with two lockup latches, and every scan input now has its
buffer. The tree stage, unchanged since run 17, ended with its clock gates within 17.3 ps of the ungated mean on
its own estimate, the port registers within 20.6 ps, 1,654 hold buffers and an estimated clock-pin slew of 70.4 ps
at TT (``u_pilot_acc/in_valid``, clock wires estimated on M3). On the tree stage's database at SS, read with the
flow's placement parasitics, the flops of the ungated register tree had leaf means from 443.7 to 554.7 ps, a
standard deviation of 21.3 ps, as in run 17; the long-wire repair had put 137 repeaters on 99 clock nets. Global
routing ended with no overflow, setup +28.1 ps at SS after repair and hold +11.2 ps at FF.

Detailed routing was killed by the kernel for want of memory at 80 % of its first iteration (12,961 violations
then), when it held 31.7 GB and run 19's detailed route had started beside it on the same 47 GB machine. Run 19,
which carries the same fixes and a changed tree stage, went on alone, so run 18 was not restarted. Two detailed
routes of this block do not fit the machine together.
