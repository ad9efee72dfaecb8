Worst paths of the kit-update ECO on run 13
===========================================

Excerpts of the sign-off timing reports that ``make handoff`` copied from the sign-off of the ECO configuration in
run 13 at commit ad2b5d4 (``build/handoff/albion_ota_func_setup_SS.rpt`` and ``albion_ota_func_hold_FF.rpt``), in
ns, with the updated extraction. The worst register-to-register path of ``clk_main`` at SS and the worst hold path
at FF are given, cut from the reports by script at their start and slack lines; the path lines are the command's.

1 Worst setup path at SS
------------------------

The worst register-to-register path of ``clk_main`` runs inside the inversion lane, from ``operand_2[13]`` on leaf
``clkbuf_leaf_485`` to ``product_2_high[35]`` on leaf ``clkbuf_leaf_449``, with +27.3 ps of slack. Read at one
derating, the two clock pins arrive at 447.8 ps and 432.6 ps, so the path pays 15.3 ps of skew, within the plan's
30 ps (``build/eco/reports/path_skew_SS.rst``). The capture clock below is the early one, and the reconvergence
credit stands apart.

::

    Startpoint: u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_main)
    Endpoint: u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9853    0.0280    0.0122    0.0122 ^ clk_main (in)
         1    3.6785    0.0183    0.0231    0.0354 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4411    0.0196    0.0230    0.0583 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    6.0214    0.0119    0.0208    0.0791 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4893    0.0108    0.0270    0.1061 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.9373    0.0131    0.0252    0.1313 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.3879    0.0219    0.0246    0.1559 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.9863    0.0172    0.0325    0.1884 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.4687    0.0138    0.0316    0.2200 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.5806    0.0210    0.0238    0.2438 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.5531    0.0129    0.0299    0.2737 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.1201    0.0214    0.0208    0.2945 ^ max_length6404/Y (BUFx4f_ASAP7_75t_SL)
         1    1.4428    0.0110    0.0308    0.3253 ^ clkbuf_4_11_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.4327    0.0218    0.0212    0.3465 ^ wire6407/Y (BUFx4f_ASAP7_75t_SL)
         2    4.8997    0.0142    0.0302    0.3767 ^ clkbuf_5_23_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   14.5683    0.0251    0.0324    0.4091 ^ clkbuf_6_47__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    9.8261    0.0241    0.0380    0.4471 ^ clkbuf_leaf_485_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0242    0.0007    0.4478 ^ u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8474    0.0357    0.0694    0.5172 v u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        32   44.9716    0.0524    0.0454    0.5626 v u_inv/g_lane[0].u_lane/place5642/Y (BUFx10_ASAP7_75t_L)
         3    2.7308    0.0460    0.0590    0.6216 ^ u_inv/g_lane[0].u_lane/_17643_/Y (NOR2x2_ASAP7_75t_SL)
         1    0.9844    0.0292    0.0265    0.6482 ^ u_inv/g_lane[0].u_lane/_17671_/Y (XNOR2x1_ASAP7_75t_SL)
        10    8.0000    0.0399    0.0496    0.6978 v u_inv/g_lane[0].u_lane/_17672_/Y (XNOR2x2_ASAP7_75t_SL)
         3    2.1856    0.0183    0.0335    0.7313 v u_inv/g_lane[0].u_lane/_17699_/Y (XOR2x2_ASAP7_75t_SL)
         1    0.6515    0.0209    0.0300    0.7613 v u_inv/g_lane[0].u_lane/_17702_/Y (OA211x2_ASAP7_75t_SL)
         1    1.0182    0.0161    0.0296    0.7909 v u_inv/g_lane[0].u_lane/_17706_/Y (OR3x1_ASAP7_75t_SL)
         3    2.7742    0.0248    0.0435    0.8343 v u_inv/g_lane[0].u_lane/_17707_/Y (OA211x2_ASAP7_75t_SL)
         1    1.2090    0.0141    0.0278    0.8621 v u_inv/g_lane[0].u_lane/_17713_/Y (OA22x2_ASAP7_75t_SL)
         3    2.8768    0.0233    0.0366    0.8987 v u_inv/g_lane[0].u_lane/_17718_/Y (OA221x2_ASAP7_75t_SL)
         2    1.2588    0.0198    0.0415    0.9402 v u_inv/g_lane[0].u_lane/_17719_/Y (OA211x2_ASAP7_75t_SL)
         3    3.4862    0.0278    0.0386    0.9788 v u_inv/g_lane[0].u_lane/_17725_/Y (OA211x2_ASAP7_75t_SL)
         4    6.5751    0.0420    0.0565    1.0354 v u_inv/g_lane[0].u_lane/_17726_/Y (AO222x2_ASAP7_75t_SL)
         2    1.3927    0.0201    0.0441    1.0795 v u_inv/g_lane[0].u_lane/_17896_/Y (OA211x2_ASAP7_75t_SL)
         2    1.4163    0.0179    0.0340    1.1135 v u_inv/g_lane[0].u_lane/_17908_/Y (OR3x2_ASAP7_75t_SL)
         1    1.2058    0.0147    0.0274    1.1409 v u_inv/g_lane[0].u_lane/_17911_/Y (AO22x2_ASAP7_75t_SL)
         1    0.6331    0.0175    0.0112    1.1521 ^ u_inv/g_lane[0].u_lane/_17913_/Y (OAI21x1_ASAP7_75t_SL)
         2    3.3079    0.0244    0.0265    1.1786 ^ u_inv/g_lane[0].u_lane/_17914_/Y (AO22x2_ASAP7_75t_SL)
         1    0.5758    0.0119    0.0201    1.1987 ^ u_inv/g_lane[0].u_lane/_17920_/Y (AO21x1_ASAP7_75t_SL)
         3   10.9419    0.0668    0.0472    1.2459 ^ u_inv/g_lane[0].u_lane/_17921_/Y (OA211x2_ASAP7_75t_SL)
         2    1.9170    0.0262    0.0353    1.2813 ^ u_inv/g_lane[0].u_lane/_17929_/Y (AO21x1_ASAP7_75t_SL)
         3    1.6731    0.0222    0.0246    1.3059 ^ u_inv/g_lane[0].u_lane/_17931_/Y (AO21x1_ASAP7_75t_SL)
         4    3.5578    0.0299    0.0374    1.3433 ^ u_inv/g_lane[0].u_lane/_17937_/Y (AO32x2_ASAP7_75t_SL)
         5    4.4764    0.0324    0.0322    1.3755 ^ u_inv/g_lane[0].u_lane/_17953_/Y (AO22x2_ASAP7_75t_SL)
         1    0.8724    0.0142    0.0199    1.3954 ^ u_inv/g_lane[0].u_lane/_17960_/Y (OR4x1_ASAP7_75t_SL)
         1    0.9030    0.0145    0.0180    1.4133 ^ u_inv/g_lane[0].u_lane/_17963_/Y (AO21x1_ASAP7_75t_SL)
         1    1.7551    0.0278    0.0416    1.4550 ^ u_inv/g_lane[0].u_lane/_17964_/Y (AND5x1_ASAP7_75t_SL)
         1    0.5680    0.0204    0.0226    1.4775 ^ u_inv/g_lane[0].u_lane/_17975_/Y (XNOR2x1_ASAP7_75t_SL)
                        0.0204    0.0000    1.4776 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4776   data arrival time

                                  1.1626    1.1626   clock clk_main (rise edge)
                                  0.0000    1.1626   clock source latency
         1    2.8393    0.0268    0.0105    1.1731 ^ clk_main (in)
         1    3.4455    0.0175    0.0205    1.1936 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    4.9442    0.0183    0.0201    1.2136 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.4363    0.0111    0.0181    1.2317 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.1968    0.0105    0.0237    1.2554 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.5648    0.0128    0.0224    1.2779 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.0954    0.0211    0.0219    1.2997 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.4013    0.0164    0.0287    1.3285 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.3354    0.0126    0.0276    1.3560 ^ clkbuf_2_3_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.4084    0.0168    0.0192    1.3753 ^ wire6402/Y (BUFx3_ASAP7_75t_SL)
         3   11.2326    0.0215    0.0274    1.4026 ^ clkbuf_2_3_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    3.9244    0.0190    0.0251    1.4278 ^ wire6400/Y (BUFx3_ASAP7_75t_SL)
         3    7.8718    0.0180    0.0278    1.4556 ^ clkbuf_4_14_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.4711    0.0137    0.0271    1.4827 ^ clkbuf_5_29_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         7   10.4219    0.0204    0.0278    1.5105 ^ clkbuf_6_58__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.3992    0.0201    0.0301    1.5406 ^ clkbuf_leaf_449_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0203    0.0010    1.5415 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.5065   clock uncertainty
                                  0.0225    1.5291   clock reconvergence pessimism
                                 -0.0242    1.5049   library setup time
                                            1.5049   data required time
    -------------------------------------------------------------------------------------
                                            1.5049   data required time
                                           -1.4776   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0273   slack (MET)

2 Worst hold path at FF
-----------------------

The worst hold path of ``clk_main`` at FF runs from ``scan_in[11]`` through one RVT hold buffer into the SI pin of
``u_inv/u_format/low_re[7]`` (an RVT SDFHx1), with +5.6 ps of slack. It is the path that failed run 12's first
sign-off by 1.1 ps.

::

    Startpoint: scan_in[11] (input port clocked by clk_main)
    Endpoint: u_inv/u_format/low_re[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9807    0.0124    0.0052    0.0052 ^ clk_main (in)
         1    3.6364    0.0095    0.0111    0.0163 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4932    0.0105    0.0119    0.0282 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.9112    0.0066    0.0122    0.0404 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4342    0.0061    0.0155    0.0559 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.8415    0.0073    0.0134    0.0693 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.5371    0.0119    0.0127    0.0819 ^ wire6395/Y (BUFx2_ASAP7_75t_SL)
         1    2.5230    0.0067    0.0153    0.0972 ^ clkbuf_1_0_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.5754    0.0112    0.0114    0.1086 ^ wire6399/Y (BUFx3_ASAP7_75t_SL)
         1    3.2469    0.0071    0.0157    0.1243 ^ clkbuf_2_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.2660    0.0088    0.0113    0.1357 ^ wire6397/Y (BUFx3_ASAP7_75t_SL)
         2    9.6722    0.0101    0.0159    0.1516 ^ clkbuf_2_1_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         4    9.2088    0.0120    0.0116    0.1633 ^ wire6406/Y (BUFx6f_ASAP7_75t_SL)
         2    6.1955    0.0086    0.0180    0.1813 ^ clkbuf_4_6_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.0939    0.0074    0.0170    0.1982 ^ clkbuf_5_13_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   12.5497    0.0121    0.0167    0.2149 ^ clkbuf_6_26__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    9.6141    0.0123    0.0182    0.2331 ^ clkbuf_leaf_202_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0124    0.0004    0.2335 ^ u_apply/g_column[2].u_column/u_mult_ii/row_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2335 v input external delay
         1    8.3262    0.0272    0.0157    0.2492 v scan_in[11] (in)
         1   10.2373    0.0333    0.0293    0.2785 v hold8970/Y (BUFx2_ASAP7_75t_R)
                        0.0388    0.0067    0.2852 v u_inv/u_format/low_re[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2852   data arrival time

                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.1084    0.0128    0.0060    0.0060 ^ clk_main (in)
         1    3.8427    0.0099    0.0124    0.0184 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.9373    0.0111    0.0134    0.0319 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    6.4814    0.0069    0.0140    0.0458 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.7193    0.0063    0.0176    0.0635 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    4.1721    0.0074    0.0150    0.0785 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.6179    0.0113    0.0130    0.0914 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    7.4463    0.0093    0.0194    0.1108 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.5917    0.0077    0.0202    0.1310 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.8106    0.0117    0.0142    0.1453 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.8403    0.0074    0.0181    0.1634 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.3918    0.0127    0.0133    0.1766 ^ wire6403/Y (BUFx3_ASAP7_75t_SL)
         2    6.9866    0.0089    0.0194    0.1960 ^ clkbuf_4_9_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    7.4841    0.0132    0.0130    0.2090 ^ wire6408/Y (BUFx4f_ASAP7_75t_SL)
         2    5.6334    0.0083    0.0205    0.2294 ^ clkbuf_5_18_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        11   16.7976    0.0148    0.0191    0.2485 ^ clkbuf_6_36__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.9504    0.0110    0.0209    0.2695 ^ clkbuf_leaf_184_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0111    0.0005    0.2699 ^ u_inv/u_format/low_re[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2779   clock uncertainty
                                  0.0000    0.2779   clock reconvergence pessimism
                                  0.0016    0.2796   library hold time
                                            0.2796   data required time
    -------------------------------------------------------------------------------------
                                            0.2796   data required time
                                           -0.2852   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0056   slack (MET)
