Worst paths of the kit-update ECO on run 11
===========================================

Excerpts of the sign-off timing reports that ``make handoff`` copied from the sign-off of the ECO configuration
(``build/handoff/albion_ota_func_setup_SS.rpt`` and ``albion_ota_func_hold_FF.rpt``), in ns, with the updated
extraction. Cut by hand from those reports after commit 5b1d65d; the path lines are the command's.

1 Worst setup path at SS
------------------------

The worst register-to-register path of ``clk_main`` runs inside the inversion lane, as in runs 09 to 11. The
launching flop, ``u_inv/g_lane[0].u_lane/operand_2[13]``, hangs on leaf ``clkbuf_leaf_485`` of the ungated tree at
447.3 ps and the capturing one, ``product_2_high[35]``, on leaf ``clkbuf_leaf_449`` at 378.3 ps (1540.9 less the
period). The 69.0 ps between these two figures is not the skew: the first is the launch clock's late arrival and
the second the capture clock's early arrival, each under its own derate, and the 22.5 ps of reconvergence credit
is left out. Read at one derating (both late), the capture clock pin arrives at 431.9 ps, so the two leaves differ
by 15.5 ps, within the plan's 30 ps (plan, section 10.2). ``make path-skew`` holds every near-critical path to that
bound (runs/run12.rst).

::

    Path Group: clk_main
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9876    0.0280    0.0122    0.0122 ^ clk_main (in)
         1    3.6431    0.0182    0.0231    0.0353 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4472    0.0196    0.0229    0.0583 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.9952    0.0118    0.0208    0.0791 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4893    0.0108    0.0269    0.1060 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    4.0183    0.0132    0.0252    0.1312 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.3732    0.0219    0.0246    0.1559 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.7719    0.0169    0.0324    0.1883 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.5259    0.0139    0.0314    0.2196 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.5256    0.0208    0.0237    0.2434 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.5806    0.0129    0.0298    0.2732 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.0798    0.0212    0.0208    0.2940 ^ max_length6404/Y (BUFx4f_ASAP7_75t_SL)
         1    1.4419    0.0110    0.0307    0.3247 ^ clkbuf_4_11_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.4111    0.0218    0.0212    0.3459 ^ wire6407/Y (BUFx4f_ASAP7_75t_SL)
         2    4.8217    0.0141    0.0301    0.3761 ^ clkbuf_5_23_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   14.7088    0.0253    0.0324    0.4085 ^ clkbuf_6_47__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    9.8815    0.0242    0.0381    0.4466 ^ clkbuf_leaf_485_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0243    0.0008    0.4473 ^ u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8474    0.0357    0.0694    0.5167 v u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        32   44.9242    0.0527    0.0456    0.5623 v u_inv/g_lane[0].u_lane/place5642/Y (BUFx10_ASAP7_75t_L)
         3    2.6924    0.0453    0.0578    0.6202 ^ u_inv/g_lane[0].u_lane/_17643_/Y (NOR2x2_ASAP7_75t_SL)
         1    0.9916    0.0290    0.0265    0.6467 ^ u_inv/g_lane[0].u_lane/_17671_/Y (XNOR2x1_ASAP7_75t_SL)
        10    7.8876    0.0392    0.0495    0.6962 v u_inv/g_lane[0].u_lane/_17672_/Y (XNOR2x2_ASAP7_75t_SL)
         3    2.1297    0.0181    0.0331    0.7293 v u_inv/g_lane[0].u_lane/_17699_/Y (XOR2x2_ASAP7_75t_SL)
         1    0.6387    0.0208    0.0300    0.7593 v u_inv/g_lane[0].u_lane/_17702_/Y (OA211x2_ASAP7_75t_SL)
         1    1.0315    0.0162    0.0296    0.7889 v u_inv/g_lane[0].u_lane/_17706_/Y (OR3x1_ASAP7_75t_SL)
         3    2.7637    0.0248    0.0434    0.8323 v u_inv/g_lane[0].u_lane/_17707_/Y (OA211x2_ASAP7_75t_SL)
         1    1.1977    0.0140    0.0278    0.8601 v u_inv/g_lane[0].u_lane/_17713_/Y (OA22x2_ASAP7_75t_SL)
         3    2.8708    0.0233    0.0366    0.8966 v u_inv/g_lane[0].u_lane/_17718_/Y (OA221x2_ASAP7_75t_SL)
         2    1.2588    0.0198    0.0415    0.9381 v u_inv/g_lane[0].u_lane/_17719_/Y (OA211x2_ASAP7_75t_SL)
         3    3.4919    0.0278    0.0387    0.9768 v u_inv/g_lane[0].u_lane/_17725_/Y (OA211x2_ASAP7_75t_SL)
         4    6.7675    0.0430    0.0568    1.0336 v u_inv/g_lane[0].u_lane/_17726_/Y (AO222x2_ASAP7_75t_SL)
         2    1.4137    0.0202    0.0448    1.0784 v u_inv/g_lane[0].u_lane/_17896_/Y (OA211x2_ASAP7_75t_SL)
         2    1.4270    0.0179    0.0341    1.1125 v u_inv/g_lane[0].u_lane/_17908_/Y (OR3x2_ASAP7_75t_SL)
         1    1.1904    0.0147    0.0273    1.1398 v u_inv/g_lane[0].u_lane/_17911_/Y (AO22x2_ASAP7_75t_SL)
         1    0.6340    0.0175    0.0112    1.1510 ^ u_inv/g_lane[0].u_lane/_17913_/Y (OAI21x1_ASAP7_75t_SL)
         2    3.3141    0.0245    0.0264    1.1774 ^ u_inv/g_lane[0].u_lane/_17914_/Y (AO22x2_ASAP7_75t_SL)
         1    0.5743    0.0119    0.0203    1.1977 ^ u_inv/g_lane[0].u_lane/_17920_/Y (AO21x1_ASAP7_75t_SL)
         3   10.9281    0.0667    0.0472    1.2449 ^ u_inv/g_lane[0].u_lane/_17921_/Y (OA211x2_ASAP7_75t_SL)
         2    1.9170    0.0262    0.0353    1.2802 ^ u_inv/g_lane[0].u_lane/_17929_/Y (AO21x1_ASAP7_75t_SL)
         3    1.6731    0.0222    0.0246    1.3049 ^ u_inv/g_lane[0].u_lane/_17931_/Y (AO21x1_ASAP7_75t_SL)
         4    3.5578    0.0299    0.0374    1.3422 ^ u_inv/g_lane[0].u_lane/_17937_/Y (AO32x2_ASAP7_75t_SL)
         5    4.4764    0.0324    0.0322    1.3744 ^ u_inv/g_lane[0].u_lane/_17953_/Y (AO22x2_ASAP7_75t_SL)
         1    0.8724    0.0142    0.0199    1.3943 ^ u_inv/g_lane[0].u_lane/_17960_/Y (OR4x1_ASAP7_75t_SL)
         1    0.9030    0.0145    0.0180    1.4123 ^ u_inv/g_lane[0].u_lane/_17963_/Y (AO21x1_ASAP7_75t_SL)
         1    1.7551    0.0278    0.0416    1.4539 ^ u_inv/g_lane[0].u_lane/_17964_/Y (AND5x1_ASAP7_75t_SL)
         1    0.5680    0.0204    0.0226    1.4765 ^ u_inv/g_lane[0].u_lane/_17975_/Y (XNOR2x1_ASAP7_75t_SL)
                        0.0204    0.0000    1.4765 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4765   data arrival time
    
                                  1.1626    1.1626   clock clk_main (rise edge)
                                  0.0000    1.1626   clock source latency
         1    2.8416    0.0268    0.0105    1.1731 ^ clk_main (in)
         1    3.4101    0.0174    0.0204    1.1935 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    4.9504    0.0183    0.0200    1.2136 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.4102    0.0111    0.0181    1.2317 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.1968    0.0105    0.0237    1.2553 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.6457    0.0128    0.0225    1.2778 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.0807    0.0210    0.0219    1.2997 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.1869    0.0161    0.0286    1.3283 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.3425    0.0126    0.0273    1.3557 ^ clkbuf_2_3_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.3543    0.0166    0.0192    1.3748 ^ wire6402/Y (BUFx3_ASAP7_75t_SL)
         3   11.2560    0.0214    0.0273    1.4022 ^ clkbuf_2_3_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    3.9387    0.0191    0.0251    1.4273 ^ wire6400/Y (BUFx3_ASAP7_75t_SL)
         3    7.7532    0.0178    0.0278    1.4551 ^ clkbuf_4_14_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.4705    0.0137    0.0271    1.4821 ^ clkbuf_5_29_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         7   10.3244    0.0203    0.0278    1.5099 ^ clkbuf_6_58__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.3974    0.0201    0.0300    1.5399 ^ clkbuf_leaf_449_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0203    0.0010    1.5409 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.5059   clock uncertainty
                                  0.0225    1.5284   clock reconvergence pessimism
                                 -0.0242    1.5042   library setup time
                                            1.5042   data required time
    -------------------------------------------------------------------------------------
                                            1.5042   data required time
                                           -1.4765   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0277   slack (MET)

2 Worst hold path at FF
-----------------------

The worst hold path at FF runs from the input ``scan_in[11]``, whose input delay refers to the clock pin of the
register nearest the mean arrival (``u_apply/g_column[1].u_column/acc_imag[31]``, 233.4 ps), through one hold
buffer into the SI pin of ``u_inv/u_format/low_re[7]`` (269.5 ps): +2.3 ps.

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
         1    2.9830    0.0124    0.0052    0.0052 ^ clk_main (in)
         1    3.6009    0.0095    0.0110    0.0163 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4993    0.0105    0.0118    0.0281 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.8850    0.0066    0.0122    0.0403 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4342    0.0061    0.0155    0.0558 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.9225    0.0073    0.0134    0.0692 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.5694    0.0120    0.0127    0.0820 ^ wire6395/Y (BUFx2_ASAP7_75t_SL)
         1    2.5486    0.0067    0.0153    0.0973 ^ clkbuf_1_0_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.5959    0.0112    0.0114    0.1087 ^ wire6399/Y (BUFx3_ASAP7_75t_SL)
         1    3.1903    0.0070    0.0159    0.1246 ^ clkbuf_2_0_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.5155    0.0092    0.0113    0.1359 ^ wire6398/Y (BUFx3_ASAP7_75t_SL)
         4   11.6259    0.0119    0.0166    0.1526 ^ clkbuf_2_0_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    1.6358    0.0064    0.0176    0.1701 ^ clkbuf_4_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.3989    0.0102    0.0104    0.1806 ^ wire6412/Y (BUFx4f_ASAP7_75t_SL)
         2    5.3434    0.0080    0.0153    0.1959 ^ clkbuf_5_5_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        11   15.4723    0.0139    0.0174    0.2133 ^ clkbuf_6_11__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    8.0374    0.0114    0.0183    0.2317 ^ clkbuf_leaf_126_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0125    0.0017    0.2334 ^ u_apply/g_column[1].u_column/acc_imag[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2334 v input external delay
         1    8.1951    0.0268    0.0154    0.2488 v scan_in[11] (in)
         1   10.1223    0.0329    0.0291    0.2779 v hold8970/Y (BUFx2_ASAP7_75t_R)
                        0.0383    0.0066    0.2845 v u_inv/u_format/low_re[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2845   data arrival time
    
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.1107    0.0128    0.0061    0.0061 ^ clk_main (in)
         1    3.8072    0.0099    0.0124    0.0184 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.9434    0.0111    0.0134    0.0318 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    6.4552    0.0069    0.0140    0.0458 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.7193    0.0063    0.0176    0.0634 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    4.2530    0.0074    0.0150    0.0784 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.6032    0.0113    0.0130    0.0914 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    7.2319    0.0092    0.0194    0.1108 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.6490    0.0077    0.0200    0.1308 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.7556    0.0116    0.0142    0.1450 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.8678    0.0074    0.0181    0.1631 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.3684    0.0126    0.0132    0.1763 ^ wire6403/Y (BUFx3_ASAP7_75t_SL)
         2    7.0321    0.0090    0.0194    0.1957 ^ clkbuf_4_9_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    7.4407    0.0131    0.0130    0.2087 ^ wire6408/Y (BUFx4f_ASAP7_75t_SL)
         2    5.6266    0.0083    0.0204    0.2291 ^ clkbuf_5_18_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        11   16.7242    0.0147    0.0191    0.2481 ^ clkbuf_6_36__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    8.0034    0.0111    0.0209    0.2691 ^ clkbuf_leaf_184_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0111    0.0005    0.2695 ^ u_inv/u_format/low_re[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2775   clock uncertainty
                                  0.0000    0.2775   clock reconvergence pessimism
                                  0.0046    0.2822   library hold time
                                            0.2822   data required time
    -------------------------------------------------------------------------------------
                                            0.2822   data required time
                                           -0.2845   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0023   slack (MET)
