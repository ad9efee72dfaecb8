Run 02: reduced inversion engine, pins inside the die
=====================================================

1 Result
--------

The RTL with the reduced inversion engine was synthesized and placed with the fixes of run 01. Setup at SS met
the clock with 95.6 ps of slack after detailed placement, the floorplan and scan check passed, and both supply
nets passed ``check_power_grid``. Run 03 reproduced these figures on a later RTL.

The figures of the two runs are compared in the table below.

================================  ==================  ==================
Item                              Run 01              Run 02
================================  ==================  ==================
Logic cells after synthesis       84,422              67,204
Buffers after synthesis           8,018               5,150
Standard-cell area at synthesis   11,599 um2          9,332 um2
SLVT share, synthesis / placed    25.5% / 21.2%       26.5% / 22.3%
Core W x H (um)                   306.45 x 204.29     294.57 x 196.37
Core area, starting utilization   56,344 um2, 52.99%  52,060 um2, 53.00%
Gap between the macro rows        36.3 um             28.4 um
Flip-flops swapped to SDFHx1      11,010              10,152
Placed cells, taps included       96,082              77,087
WNS / TNS at SS, placed           +7.6 ps / 0         +95.6 ps / 0
Port buffers                      HB3xp67 (barred)    BUFx2
================================  ==================  ==================

2 Pins
------

The floorplan of this run was first built with every pin centred on the die edge, so half of each pin lay outside
the die. The floorplan check found it::

    FAIL  pins: every pin inside the die: ['clk_main', 'clk_reg', 'ifft_data[0]', ...]

The pins are now placed 0.1 um inside the edge, so that each 0.2 um pin ends on it, and the check also fails on
any two pins that overlap.

3 Worst paths
-------------

The worst setup path of each unit after detailed placement is listed below. The inversion lane's partial-product
registers are the closest to the clock, followed by the same-cycle ``ifft_ready`` path of the apply engine.

============  =========  ==========================================================================
Unit          Slack      Path
============  =========  ==========================================================================
inv           95.6 ps    ``g_lane[0].u_lane/factor_re[9]`` to ``product_1_high[35]``
apply         142.6 ps   ``ifft_ready`` to ``ready_q``
pilot_acc     215.0 ps   ``s1_stream[1]`` to ``sum_i[1][19]``
coef_store    535.7 ps   ``u_apply/in_first_q`` to ``u_bank1_row3/u_ram/ce_in``
regs          614.9 ps   ``address_q[0]`` to ``u_file/u_working_gate`` (crossing bound)
pilot_store   697.9 ps   ``u_pilot_acc/acc_wr_en`` to ``u_pilot3/u_ram/addr_in[7]``
============  =========  ==========================================================================

4 Early sign-off
----------------

``signoff run --early`` on this database passed lock, placement (taps), constrained and exceptions, and failed the
sdc check. The SDC gives every port a BUFx2 driver and 4 fF, and the shift mode keeps the link budgets, but the
specification's port entries cover only the four link interfaces in the functional mode::

    fail driver/func: clk_main, clk_reg, rst_main_n and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: ifft_ready: no [[timing.port]] gives input_ns (the SDC has [0, 0.52] ns as written at SS); ...

The sign-off configuration needs port entries for the clocks, resets and scan ports, and for every interface in
the shift mode.

5 Unchecked
-----------

Hold, clock skew, global routing and DRC were not run. The scan chains are not stitched, so the SI pins are open
and the chain count is not judged yet.
