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

Each survivor of the first run was answered with a test. The table below gives the test and its result on a copy of
the RTL with the mutant applied by hand.

========  ==============================================  ==============================================  ========================
Mutant    Change                                          Test                                            Mutant copy
========  ==============================================  ==============================================  ========================
11        ``apply_output``: port register loads only       ``stall`` run holds ``ifft_ready`` low while      fails ``stall``
          while ``ifft_ready`` is high                     bins fall due and checks ``ifft_valid`` rises
106       ``inv_recip``: leading-zero count bit 3 stuck    ``levels`` run calibrates the conditioned         fails ``levels``
          at 0                                             chamber ``cond`` (pivots with 8 or 9 leading
                                                           zeros)
112       ``inv``: exponent bit 12 stuck at 1              ``counts`` run calibrates ``cond`` with pilot     fails ``counts``
                                                           shift 7, so every pilot sum is below 2^12
93        ``inv_lane``: reset of ``out_write[0]`` lost     ``main_reset`` run resets in mid-refresh and      passes (not observable)
                                                           checks the next calibration
111       ``inv_lane``: ``op_dest`` loaded in every cycle  none                                            passes (not observable)
========  ==============================================  ==============================================  ========================

Mutants 93 and 111 cannot reach an output. The main reset reaches the lane through the reset synchronizer, so it
is low for at least two clk_main edges. ``op_valid`` clears at the first, so the stale bit of ``out_write`` reloads
as 0 at the second and never reaches a register-file write. ``op_dest`` is overwritten only in the cycle after an
issue, when ``op_valid`` falls, and is read only while ``op_valid`` is high, so both reads see the value loaded at
issue. The command's proof left both undecided on a design of this size, so they stay counted as survivors.
