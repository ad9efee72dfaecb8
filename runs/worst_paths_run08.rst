Worst paths of run 08
=====================

The two paths below are copied from the sign-off command's timing reports of the whole run on flow run 08
(``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in its output folder), unedited. Times are in ns.

1 Setup at SS
-------------

The worst setup path runs from the inversion engine's state register into its register file.

::

    Startpoint: u_inv/state[2]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_main)
    Endpoint: u_inv/g_entry[31].entry_q[18]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.4217    0.0238    0.0098    0.0098 ^ clk_main (in)
         1    2.5666    0.0103    0.0179    0.0276 ^ wire6289/Y (BUFx6f_ASAP7_75t_SL)
         1    3.3844    0.0166    0.0204    0.0480 ^ wire6347/Y (BUFx3_ASAP7_75t_SL)
         1    4.6074    0.0138    0.0192    0.0673 ^ wire6346/Y (BUFx6f_ASAP7_75t_SL)
         1    2.5612    0.0097    0.0187    0.0860 ^ wire6288/Y (BUFx6f_ASAP7_75t_SL)
         1    2.9273    0.0195    0.0224    0.1084 ^ wire6340/Y (BUFx2_ASAP7_75t_SL)
         2    5.5941    0.0155    0.0203    0.1287 ^ wire6339/Y (BUFx6f_ASAP7_75t_SL)
         1    1.2313    0.0106    0.0281    0.1568 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.5249    0.0127    0.0248    0.1816 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.7947    0.0203    0.0236    0.2052 ^ max_length6324/Y (BUFx4f_ASAP7_75t_L)
         1    2.3710    0.0118    0.0297    0.2348 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.3757    0.0202    0.0217    0.2566 ^ wire6321/Y (BUFx3_ASAP7_75t_SL)
         1    3.0069    0.0124    0.0288    0.2854 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.2375    0.0197    0.0221    0.3075 ^ wire6325/Y (BUFx3_ASAP7_75t_SL)
         3   13.0761    0.0236    0.0340    0.3415 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         4   12.1330    0.0226    0.0365    0.3780 ^ clkbuf_3_5_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.3069    0.0149    0.0327    0.4107 ^ clkbuf_5_22_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         9   12.4979    0.0224    0.0335    0.4442 ^ clkbuf_6_45__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    8.3958    0.0217    0.0357    0.4799 ^ clkbuf_leaf_518_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0217    0.0005    0.4804 ^ u_inv/state[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         8   11.1784    0.1466    0.1220    0.6024 ^ u_inv/state[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        65   60.0444    0.0807    0.0549    0.6573 ^ u_inv/place5532/Y (BUFx10_ASAP7_75t_L)
        29   21.9806    0.1615    0.1677    0.8251 v u_inv/_17037_/Y (NOR2x2_ASAP7_75t_SL)
         5    4.5998    0.0321    0.0707    0.8958 v u_inv/_17434_/Y (AND2x2_ASAP7_75t_L)
         1    0.5981    0.0183    0.0477    0.9436 v u_inv/_17438_/Y (OA211x2_ASAP7_75t_L)
         2    3.9943    0.0421    0.0486    0.9921 v u_inv/_17453_/Y (OR4x1_ASAP7_75t_SL)
         5   10.4093    0.1641    0.0749    1.0670 ^ u_inv/_17581_/Y (AOI221x1_ASAP7_75t_SL)
         6    4.5694    0.0402    0.0703    1.1373 ^ u_inv/_17632_/Y (AND4x2_ASAP7_75t_SL)
        12   10.9567    0.0683    0.0610    1.1984 ^ u_inv/_17696_/Y (AND5x2_ASAP7_75t_SL)
         1    1.5610    0.0214    0.0308    1.2291 ^ u_inv/_17938_/Y (AO31x2_ASAP7_75t_SL)
         1    1.2543    0.0258    0.0224    1.2515 ^ u_inv/_17939_/Y (XOR2x1_ASAP7_75t_SL)
         2   13.4105    0.1517    0.0706    1.3221 ^ u_inv/_17941_/Y (AO21x1_ASAP7_75t_SL)
        19   16.8725    0.1150    0.0899    1.4120 ^ place3715/Y (BUFx2_ASAP7_75t_L)
                        0.1264    0.0200    1.4320 ^ u_inv/g_entry[31].entry_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4320   data arrival time
    
                                  1.1626    1.1626   clock clk_main (rise edge)
                                  0.0000    1.1626   clock source latency
         1    2.1607    0.0220    0.0079    1.1705 ^ clk_main (in)
         1    2.4206    0.0099    0.0158    1.1863 ^ wire6289/Y (BUFx6f_ASAP7_75t_SL)
         1    3.1233    0.0157    0.0180    1.2042 ^ wire6347/Y (BUFx3_ASAP7_75t_SL)
         1    4.3463    0.0132    0.0170    1.2212 ^ wire6346/Y (BUFx6f_ASAP7_75t_SL)
         1    2.4374    0.0095    0.0165    1.2377 ^ wire6288/Y (BUFx6f_ASAP7_75t_SL)
         1    2.6662    0.0183    0.0196    1.2573 ^ wire6340/Y (BUFx2_ASAP7_75t_SL)
         2    5.0091    0.0145    0.0177    1.2750 ^ wire6339/Y (BUFx6f_ASAP7_75t_SL)
         2    7.1945    0.0168    0.0270    1.3020 ^ clkbuf_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         3    3.8275    0.0130    0.0266    1.3285 ^ clkbuf_1_1_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    3.2916    0.0125    0.0237    1.3522 ^ delaybuf_1_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    2.7045    0.0120    0.0234    1.3756 ^ delaybuf_2_clk_main/Y (BUFx12_ASAP7_75t_L)
         4    5.2714    0.0148    0.0243    1.3999 ^ delaybuf_3_clk_main/Y (BUFx12_ASAP7_75t_L)
         4    5.7679    0.0175    0.0286    1.4284 ^ clkbuf_leaf_5_clk_main/Y (BUFx8_ASAP7_75t_L)
         1    1.0033    0.0197    0.0241    1.4526 ^ u_inv/g_entry[31].u_entry_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
         4   10.0420    0.0204    0.0282    1.4807 ^ clkbuf_0_u_inv/g_entry[31].entry_clk/Y (BUFx12_ASAP7_75t_L)
         9   12.3179    0.0222    0.0315    1.5123 ^ clkbuf_2_0__f_u_inv/g_entry[31].entry_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0235    0.0027    1.5150 ^ u_inv/g_entry[31].entry_q[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.4800   clock uncertainty
                                  0.0163    1.4963   clock reconvergence pessimism
                                 -0.0376    1.4587   library setup time
                                            1.4587   data required time
    -------------------------------------------------------------------------------------
                                            1.4587   data required time
                                           -1.4320   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0267   slack (MET)

2 Hold at FF
------------

The worst hold path ends on the scan input of a chain flop in the coefficient store, from its neighbour in the
apply engine. The functional mode times it too, since the scan input keeps its hold check there.

::


    Startpoint: u_apply/g_column[3].u_column/operand_q[32]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk_main)
    Endpoint: u_coef_store/coef_row2[12]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_main)
    Path Group: clk_main
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.4381    0.0108    0.0041    0.0041 ^ clk_main (in)
         1    2.5620    0.0056    0.0090    0.0131 ^ wire6289/Y (BUFx6f_ASAP7_75t_SL)
         1    3.4008    0.0090    0.0109    0.0240 ^ wire6347/Y (BUFx3_ASAP7_75t_SL)
         1    4.6238    0.0076    0.0104    0.0344 ^ wire6346/Y (BUFx6f_ASAP7_75t_SL)
         1    2.5364    0.0055    0.0110    0.0453 ^ wire6288/Y (BUFx6f_ASAP7_75t_SL)
         1    2.9437    0.0104    0.0116    0.0570 ^ wire6340/Y (BUFx2_ASAP7_75t_SL)
         2    5.4839    0.0083    0.0106    0.0675 ^ wire6339/Y (BUFx6f_ASAP7_75t_SL)
         2    7.6693    0.0095    0.0165    0.0840 ^ clkbuf_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         3    4.3638    0.0075    0.0166    0.1007 ^ clkbuf_1_1_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    3.1109    0.0083    0.0102    0.1109 ^ max_length6304/Y (BUFx3_ASAP7_75t_SL)
         1    2.6391    0.0077    0.0109    0.1218 ^ wire6303/Y (BUFx3_ASAP7_75t_SL)
         2    8.8760    0.0164    0.0137    0.1355 ^ wire6302/Y (BUFx4f_ASAP7_75t_L)
         1    1.7557    0.0066    0.0130    0.1485 ^ max_length6301/Y (BUFx3_ASAP7_75t_SL)
         2    6.2132    0.0097    0.0148    0.1633 ^ clkbuf_leaf_2_clk_main/Y (BUFx8_ASAP7_75t_L)
         2    6.6169    0.0088    0.0171    0.1804 ^ delaybuf_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    1.1837    0.0097    0.0146    0.1950 ^ u_apply/g_column[3].u_column/u_coef_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
         8   11.3195    0.0114    0.0159    0.2109 ^ clkbuf_0_u_apply/g_column[3].u_column/coef_clk/Y (BUFx12_ASAP7_75t_L)
        18   10.3250    0.0110    0.0173    0.2282 ^ clkbuf_3_2__f_u_apply/g_column[3].u_column/coef_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0114    0.0011    0.2293 ^ u_apply/g_column[3].u_column/operand_q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    6.8682    0.0413    0.0429    0.2722 v u_apply/g_column[3].u_column/operand_q[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0420    0.0028    0.2750 v u_coef_store/coef_row2[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2750   data arrival time
    
                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.6674    0.0115    0.0050    0.0050 ^ clk_main (in)
         1    2.6897    0.0057    0.0100    0.0150 ^ wire6289/Y (BUFx6f_ASAP7_75t_SL)
         1    3.6300    0.0094    0.0122    0.0273 ^ wire6347/Y (BUFx3_ASAP7_75t_SL)
         1    4.8531    0.0078    0.0118    0.0390 ^ wire6346/Y (BUFx6f_ASAP7_75t_SL)
         1    2.6437    0.0056    0.0124    0.0514 ^ wire6288/Y (BUFx6f_ASAP7_75t_SL)
         1    3.1730    0.0110    0.0132    0.0646 ^ wire6340/Y (BUFx2_ASAP7_75t_SL)
         2    6.0542    0.0088    0.0120    0.0766 ^ wire6339/Y (BUFx6f_ASAP7_75t_SL)
         2    8.2396    0.0099    0.0187    0.0953 ^ clkbuf_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    3.5576    0.0072    0.0171    0.1124 ^ delaybuf_11_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    1.8369    0.0063    0.0156    0.1280 ^ clkbuf_1_0_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    6.2468    0.0114    0.0120    0.1400 ^ wire6308/Y (BUFx4f_ASAP7_75t_SL)
         2    5.6824    0.0082    0.0180    0.1580 ^ delaybuf_10_clk_main/Y (BUFx12_ASAP7_75t_L)
         1    5.1833    0.0079    0.0103    0.1683 ^ max_length6351/Y (BUFx6f_ASAP7_75t_SL)
         1    5.2026    0.0082    0.0133    0.1816 ^ wire6350/Y (BUFx6f_ASAP7_75t_SL)
         5   26.1289    0.0221    0.0226    0.2041 ^ clkbuf_leaf_1_clk_main/Y (BUFx8_ASAP7_75t_L)
         1    1.5483    0.0122    0.0209    0.2250 ^ u_coef_store/g_channel[2].u_capture_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
         8   15.0974    0.0139    0.0190    0.2440 ^ clkbuf_0_u_coef_store/g_channel[2].capture_clk/Y (BUFx12_ASAP7_75t_L)
        16   11.6414    0.0116    0.0208    0.2648 ^ clkbuf_3_0__f_u_coef_store/g_channel[2].capture_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0130    0.0022    0.2670 ^ u_coef_store/coef_row2[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2750   clock uncertainty
                                 -0.0113    0.2637   clock reconvergence pessimism
                                  0.0047    0.2684   library hold time
                                            0.2684   data required time
    -------------------------------------------------------------------------------------
                                            0.2684   data required time
                                           -0.2750   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0065   slack (MET)
