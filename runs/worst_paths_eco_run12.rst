Worst paths of the kit-update ECO on run 12
===========================================

Excerpts of the sign-off timing reports that ``make handoff`` copied from the sign-off of the ECO configuration at
commit a3c62c5 (``build/handoff/albion_ota_func_setup_SS.rpt`` and ``albion_ota_func_hold_FF.rpt``), in ns, with
the updated extraction. The first ``clk_main`` path of each report is given, cut from the report by script; the
path lines are the command's.

1 Worst setup path at SS
------------------------

The worst register-to-register path of ``clk_main`` runs inside the inversion lane, from ``operand_2[17]`` on leaf
``clkbuf_leaf_485`` to ``product_2_high[35]`` on leaf ``clkbuf_leaf_449``, with +24.5 ps of slack. Read at one
derating, the two clock pins arrive at 447.7 ps and 431.0 ps, so the path pays 16.6 ps of skew, within the plan's
30 ps (``build/eco/reports/path_skew_SS.rst``). The capture clock below is the early one, and the reconvergence
credit stands apart.

::

    Startpoint: u_inv/g_lane[0].u_lane/operand_2[17]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_main)
    Endpoint: u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9838    0.0280    0.0122    0.0122 ^ clk_main (in)
         1    3.6627    0.0183    0.0231    0.0354 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4127    0.0196    0.0229    0.0583 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.9460    0.0117    0.0208    0.0790 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4889    0.0108    0.0269    0.1059 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.9984    0.0132    0.0252    0.1311 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.3429    0.0218    0.0246    0.1557 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.8554    0.0170    0.0324    0.1881 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.3784    0.0137    0.0314    0.2195 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.6597    0.0212    0.0238    0.2433 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.5494    0.0129    0.0300    0.2733 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.0549    0.0212    0.0208    0.2941 ^ max_length6404/Y (BUFx4f_ASAP7_75t_SL)
         1    1.4379    0.0110    0.0307    0.3248 ^ clkbuf_4_11_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.4246    0.0218    0.0212    0.3460 ^ wire6407/Y (BUFx4f_ASAP7_75t_SL)
         2    4.7938    0.0141    0.0301    0.3761 ^ clkbuf_5_23_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   15.0907    0.0258    0.0325    0.4087 ^ clkbuf_6_47__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    9.9283    0.0243    0.0384    0.4470 ^ clkbuf_leaf_485_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0243    0.0006    0.4477 ^ u_inv/g_lane[0].u_lane/operand_2[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.0461    0.0388    0.0716    0.5193 ^ u_inv/g_lane[0].u_lane/operand_2[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        35   52.4814    0.0777    0.0409    0.5601 ^ u_inv/g_lane[0].u_lane/place5636/Y (BUFx10_ASAP7_75t_L)
         3    2.1612    0.0544    0.0733    0.6334 v u_inv/g_lane[0].u_lane/_17440_/Y (NOR2x1_ASAP7_75t_SL)
         3    2.9600    0.0271    0.0549    0.6883 v u_inv/g_lane[0].u_lane/_17441_/Y (AO222x2_ASAP7_75t_SL)
         1    1.5942    0.0201    0.0247    0.7131 v u_inv/g_lane[0].u_lane/_17455_/Y (XNOR2x1_ASAP7_75t_SL)
         3    3.5882    0.0359    0.0298    0.7429 v u_inv/g_lane[0].u_lane/_17456_/Y (XNOR2x1_ASAP7_75t_SL)
         4    4.2353    0.0294    0.0406    0.7835 ^ u_inv/g_lane[0].u_lane/_17528_/Y (XNOR2x2_ASAP7_75t_SL)
         1    1.2389    0.0280    0.0253    0.8088 ^ u_inv/g_lane[0].u_lane/_17632_/Y (XNOR2x1_ASAP7_75t_SL)
         5    3.3963    0.0215    0.0414    0.8503 v u_inv/g_lane[0].u_lane/_17635_/Y (XNOR2x2_ASAP7_75t_SL)
         1    0.6061    0.0187    0.0385    0.8888 v u_inv/g_lane[0].u_lane/_17722_/Y (AO222x2_ASAP7_75t_SL)
         1    0.6309    0.0116    0.0215    0.9103 v u_inv/g_lane[0].u_lane/_17723_/Y (AO21x1_ASAP7_75t_SL)
         2    1.5305    0.0174    0.0230    0.9333 v u_inv/g_lane[0].u_lane/_17724_/Y (AO21x1_ASAP7_75t_SL)
         3    3.4701    0.0277    0.0454    0.9787 v u_inv/g_lane[0].u_lane/_17725_/Y (OA211x2_ASAP7_75t_SL)
         4    6.9063    0.0436    0.0571    1.0358 v u_inv/g_lane[0].u_lane/_17726_/Y (AO222x2_ASAP7_75t_SL)
         2    1.3766    0.0200    0.0447    1.0806 v u_inv/g_lane[0].u_lane/_17896_/Y (OA211x2_ASAP7_75t_SL)
         2    1.4073    0.0178    0.0340    1.1146 v u_inv/g_lane[0].u_lane/_17908_/Y (OR3x2_ASAP7_75t_SL)
         1    1.2169    0.0147    0.0274    1.1420 v u_inv/g_lane[0].u_lane/_17911_/Y (AO22x2_ASAP7_75t_SL)
         1    0.6363    0.0175    0.0113    1.1532 ^ u_inv/g_lane[0].u_lane/_17913_/Y (OAI21x1_ASAP7_75t_SL)
         2    3.3246    0.0245    0.0265    1.1797 ^ u_inv/g_lane[0].u_lane/_17914_/Y (AO22x2_ASAP7_75t_SL)
         1    0.5758    0.0119    0.0201    1.1998 ^ u_inv/g_lane[0].u_lane/_17920_/Y (AO21x1_ASAP7_75t_SL)
         3   10.9483    0.0668    0.0473    1.2471 ^ u_inv/g_lane[0].u_lane/_17921_/Y (OA211x2_ASAP7_75t_SL)
         2    1.9170    0.0262    0.0354    1.2824 ^ u_inv/g_lane[0].u_lane/_17929_/Y (AO21x1_ASAP7_75t_SL)
         3    1.6732    0.0222    0.0246    1.3071 ^ u_inv/g_lane[0].u_lane/_17931_/Y (AO21x1_ASAP7_75t_SL)
         4    3.5578    0.0300    0.0374    1.3445 ^ u_inv/g_lane[0].u_lane/_17937_/Y (AO32x2_ASAP7_75t_SL)
         5    4.5390    0.0327    0.0324    1.3768 ^ u_inv/g_lane[0].u_lane/_17953_/Y (AO22x2_ASAP7_75t_SL)
         1    0.8750    0.0143    0.0199    1.3967 ^ u_inv/g_lane[0].u_lane/_17960_/Y (OR4x1_ASAP7_75t_SL)
         1    0.9171    0.0147    0.0180    1.4147 ^ u_inv/g_lane[0].u_lane/_17963_/Y (AO21x1_ASAP7_75t_SL)
         1    1.7516    0.0278    0.0416    1.4563 ^ u_inv/g_lane[0].u_lane/_17964_/Y (AND5x1_ASAP7_75t_SL)
         1    0.5680    0.0204    0.0226    1.4789 ^ u_inv/g_lane[0].u_lane/_17975_/Y (XNOR2x1_ASAP7_75t_SL)
                        0.0204    0.0000    1.4789 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4789   data arrival time
    
                                  1.1626    1.1626   clock clk_main (rise edge)
                                  0.0000    1.1626   clock source latency
         1    2.8378    0.0268    0.0105    1.1731 ^ clk_main (in)
         1    3.4297    0.0174    0.0205    1.1935 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    4.9158    0.0183    0.0200    1.2136 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.3609    0.0110    0.0181    1.2316 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.1964    0.0105    0.0236    1.2553 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.6258    0.0128    0.0225    1.2777 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.0504    0.0210    0.0218    1.2995 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.2704    0.0162    0.0287    1.3282 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.2346    0.0125    0.0274    1.3556 ^ clkbuf_2_3_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.1736    0.0159    0.0189    1.3744 ^ wire6402/Y (BUFx3_ASAP7_75t_SL)
         3   11.1907    0.0215    0.0270    1.4014 ^ clkbuf_2_3_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    3.9260    0.0190    0.0251    1.4265 ^ wire6400/Y (BUFx3_ASAP7_75t_SL)
         3    7.9125    0.0180    0.0278    1.4543 ^ clkbuf_4_14_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.4266    0.0136    0.0271    1.4815 ^ clkbuf_5_29_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         7   10.3650    0.0203    0.0278    1.5092 ^ clkbuf_6_58__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.2292    0.0199    0.0299    1.5392 ^ clkbuf_leaf_449_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0200    0.0010    1.5401 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.5051   clock uncertainty
                                  0.0225    1.5276   clock reconvergence pessimism
                                 -0.0242    1.5034   library setup time
                                            1.5034   data required time
    -------------------------------------------------------------------------------------
                                            1.5034   data required time
                                           -1.4789   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0245   slack (MET)

2 Worst hold path at FF
-----------------------

The worst hold path of ``clk_main`` at FF runs from ``scan_in[7]`` through a hold buffer into the SI pin of
``u_inv/g_entry[0].entry_q[29]``, behind its clock gate, with +3.6 ps of slack.

::

    Startpoint: scan_in[7] (input port clocked by clk_main)
    Endpoint: u_inv/g_entry[0].entry_q[29]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9792    0.0124    0.0052    0.0052 ^ clk_main (in)
         1    3.6205    0.0095    0.0111    0.0163 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.4648    0.0104    0.0118    0.0281 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.8358    0.0066    0.0122    0.0403 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4338    0.0061    0.0155    0.0558 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.9026    0.0073    0.0134    0.0692 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.4558    0.0117    0.0126    0.0818 ^ wire6395/Y (BUFx2_ASAP7_75t_SL)
         1    2.5286    0.0067    0.0152    0.0970 ^ clkbuf_1_0_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.5174    0.0110    0.0114    0.1084 ^ wire6399/Y (BUFx3_ASAP7_75t_SL)
         1    3.3029    0.0071    0.0156    0.1240 ^ clkbuf_2_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.2948    0.0088    0.0114    0.1354 ^ wire6397/Y (BUFx3_ASAP7_75t_SL)
         2    9.5194    0.0100    0.0159    0.1513 ^ clkbuf_2_1_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         4    9.2080    0.0120    0.0115    0.1628 ^ wire6406/Y (BUFx6f_ASAP7_75t_SL)
         2    5.8486    0.0083    0.0179    0.1808 ^ clkbuf_4_6_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.1092    0.0074    0.0167    0.1975 ^ clkbuf_5_13_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   12.7659    0.0123    0.0167    0.2142 ^ clkbuf_6_26__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.8748    0.0108    0.0186    0.2328 ^ clkbuf_leaf_203_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0110    0.0006    0.2334 ^ u_apply/g_column[2].u_column/u_mult_ii/row_q[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2334 v input external delay
         1    2.6711    0.0105    0.0044    0.2378 v scan_in[7] (in)
         1    3.5204    0.0378    0.0556    0.2934 v hold6576/Y (HB4xp67_ASAP7_75t_R)
                        0.0381    0.0019    0.2953 v u_inv/g_entry[0].entry_q[29]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2953   data arrival time
    
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    3.1069    0.0128    0.0060    0.0060 ^ clk_main (in)
         1    3.8269    0.0099    0.0124    0.0184 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.9089    0.0110    0.0134    0.0318 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    6.4060    0.0068    0.0140    0.0458 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         2    8.9016    0.0105    0.0201    0.0659 ^ clkbuf_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    3.5384    0.0072    0.0178    0.0836 ^ delaybuf_8_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    2.0141    0.0064    0.0157    0.0994 ^ clkbuf_1_0_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    8.2844    0.0143    0.0127    0.1121 ^ wire6372/Y (BUFx4f_ASAP7_75t_SL)
         2    4.7915    0.0078    0.0189    0.1310 ^ delaybuf_7_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.6315    0.0072    0.0169    0.1479 ^ delaybuf_6_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    3.3365    0.0115    0.0138    0.1617 ^ wire6474/Y (BUFx2_ASAP7_75t_SL)
        20   55.1932    0.0300    0.0185    0.1802 ^ delaybuf_5_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    1.7126    0.0140    0.0539    0.2341 ^ u_inv/g_entry[0].u_entry_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
         4   13.7334    0.0133    0.0190    0.2531 ^ clkbuf_0_u_inv/g_entry[0].entry_clk/Y (BUFx12_ASAP7_75t_L)
        12   18.0975    0.0157    0.0222    0.2753 ^ clkbuf_2_0__f_u_inv/g_entry[0].entry_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0197    0.0044    0.2797 ^ u_inv/g_entry[0].entry_q[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.2877   clock uncertainty
                                  0.0000    0.2877   clock reconvergence pessimism
                                  0.0041    0.2918   library hold time
                                            0.2918   data required time
    -------------------------------------------------------------------------------------
                                            0.2918   data required time
                                           -0.2953   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0036   slack (MET)
