Mutants and coverage
====================

1 Result
--------

The sign-off command's coverage and mutation checks were run on the RTL and testbench with
``--only coverage,mutants`` and then, after the testbench gained the tests below, with ``--only bench,mutants``.
Both runs passed. The figures are listed in the table below.

=========================  =============================  =============================
Figure                     First run (commit e7ca748)     After the new tests
=========================  =============================  =============================
Lines covered              99.3%                          not rerun
Branches covered           97.1%                          not rerun
General mutants caught     29 of 30                       30 of 30
Control mutants caught     16 of 20                       18 of 20
=========================  =============================  =============================

2 Survivors
-----------

Each survivor of the first run was answered with a test or a proof. The table below gives each and its result on
a copy of the RTL with the mutant applied by hand.

======  ===============================================  =============================================  ================
Mutant  Change                                           Test                                           Mutant copy
======  ===============================================  =============================================  ================
11      ``apply_output``: port register loads only       ``stall`` run holds ``ifft_ready`` low while   fails ``stall``
        while ``ifft_ready`` is high                     bins fall due and checks ``ifft_valid`` rises
106     ``inv_recip``: leading-zero count bit 3 stuck    ``levels`` run calibrates the conditioned      fails ``levels``
        at 0                                             chamber ``cond`` (pivots with 8 or 9 leading
                                                         zeros)
112     ``inv``: exponent bit 12 stuck at 1              ``counts`` run calibrates ``cond`` with pilot  fails ``counts``
                                                         shift 7, so every pilot sum is below 2^12
93      ``inv_lane``: reset of ``out_write[0]`` lost     ``main_reset`` run resets in mid-refresh and   passes, proved
                                                         checks the next calibration, and the miter     unobservable
                                                         proof ``reset_lost``
111     ``inv_lane``: ``op_dest`` loaded in every cycle  miter proof ``dest_enable``                    passes, proved
                                                                                                        unobservable
======  ===============================================  =============================================  ================

Mutants 93 and 111 are proved unobservable at the outputs of the inversion engine by ``make formal-mutants``
(tests/formal, part of the test command). Each proof runs PDR (abc) on a miter of the engine and a copy carrying
the mutant, both started from one arbitrary state and driven by the same inputs in every cycle. Every register of
the two copies is proved equal in every cycle, except ``op_dest`` and ``out_dest`` for 111 and ``out_write[0]``
for 93, so every output of the engine is equal in every cycle, valid or not. The register file's clock gate is
modelled as a clock enable in both copies. The proof of 93 assumes that ``main_rst_n`` is sampled low at two
clk_main edges at least, as the reset synchronizer ensures once ``rst_main_n`` has been asserted, and it fails
without that assumption. The synchronizer's own power-up state before the first assertion of ``rst_main_n`` is not
covered. A third mutant that loads ``op_dest`` from the mirror field is disproved by the same proof, which shows
that the proof can fail. The sign-off command still counts 93 and 111 as survivors, because its own proof starts
from zeros and stops after about a minute.

The table below gives the result of each case (``make formal-mutants`` at the commit that added it).

===========  ===========  ==========  =============================  ========
Case         Mutant       Expected    Result                         Time
===========  ===========  ==========  =============================  ========
reset_lost   93           proved      proved, invariant at frame 3   10 s
dest_enable  111          proved      proved, invariant at frame 6   22 s
dest_field   added        disproved   counterexample at step 1       20 s
===========  ===========  ==========  =============================  ========
