Worst paths of run 09
=====================

The two paths below are copied unedited from the sign-off command's timing reports of the whole run on flow run
09 (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` in its output folder). Times are in ns.

1 Setup at SS
-------------

The worst setup path lies in the inversion lane's second multiplier stage. Both flops are on the ungated tree,
and the capture clock's early arrival lies 69 ps before the launch clock's late arrival. Most of that is the OCV
derate of the branches that the two do not share, not skew (runs/worst_paths_eco_run11.rst).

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
         1    2.8272    0.0268    0.0116    0.0116 ^ clk_main (in)
         1    3.4746    0.0176    0.0227    0.0343 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.1938    0.0191    0.0225    0.0567 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.7215    0.0115    0.0205    0.0773 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.4541    0.0108    0.0267    0.1040 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.7791    0.0129    0.0251    0.1290 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.9662    0.0208    0.0240    0.1530 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.4601    0.0165    0.0318    0.1848 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.1117    0.0134    0.0309    0.2157 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.3362    0.0201    0.0232    0.2389 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.4199    0.0127    0.0295    0.2684 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.8943    0.0207    0.0206    0.2889 ^ max_length6404/Y (BUFx4f_ASAP7_75t_SL)
         1    1.4262    0.0109    0.0305    0.3194 ^ clkbuf_4_11_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    6.1087    0.0210    0.0209    0.3403 ^ wire6407/Y (BUFx4f_ASAP7_75t_SL)
         2    4.6479    0.0139    0.0297    0.3700 ^ clkbuf_5_23_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   14.3677    0.0244    0.0325    0.4025 ^ clkbuf_6_47__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    9.4374    0.0238    0.0362    0.4387 ^ clkbuf_leaf_485_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0241    0.0015    0.4403 ^ u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.8279    0.0355    0.0692    0.5095 v u_inv/g_lane[0].u_lane/operand_2[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        32   43.2148    0.0503    0.0449    0.5544 v u_inv/g_lane[0].u_lane/place5642/Y (BUFx10_ASAP7_75t_L)
         2    2.2484    0.0430    0.0560    0.6104 ^ u_inv/g_lane[0].u_lane/_17643_/Y (NOR2x2_ASAP7_75t_SL)
         1    0.9755    0.0283    0.0261    0.6365 ^ u_inv/g_lane[0].u_lane/_17671_/Y (XNOR2x1_ASAP7_75t_SL)
         9    7.5617    0.0384    0.0485    0.6850 v u_inv/g_lane[0].u_lane/_17672_/Y (XNOR2x2_ASAP7_75t_SL)
         3    2.1442    0.0179    0.0334    0.7184 v u_inv/g_lane[0].u_lane/_17699_/Y (XOR2x2_ASAP7_75t_SL)
         1    0.6260    0.0199    0.0299    0.7483 v u_inv/g_lane[0].u_lane/_17702_/Y (OA211x2_ASAP7_75t_SL)
         1    1.2005    0.0174    0.0303    0.7786 v u_inv/g_lane[0].u_lane/_17706_/Y (OR3x1_ASAP7_75t_SL)
         3    2.6062    0.0243    0.0434    0.8220 v u_inv/g_lane[0].u_lane/_17707_/Y (OA211x2_ASAP7_75t_SL)
         1    1.1559    0.0139    0.0276    0.8495 v u_inv/g_lane[0].u_lane/_17713_/Y (OA22x2_ASAP7_75t_SL)
         3    2.7691    0.0229    0.0362    0.8857 v u_inv/g_lane[0].u_lane/_17718_/Y (OA221x2_ASAP7_75t_SL)
         2    1.2289    0.0197    0.0413    0.9270 v u_inv/g_lane[0].u_lane/_17719_/Y (OA211x2_ASAP7_75t_SL)
         2    3.2787    0.0271    0.0381    0.9651 v u_inv/g_lane[0].u_lane/_17725_/Y (OA211x2_ASAP7_75t_SL)
         4    6.3872    0.0355    0.0404    1.0055 v u_inv/g_lane[0].u_lane/_17726_/Y (MAJx2_ASAP7_75t_SL)
         2    1.3720    0.0200    0.0420    1.0476 v u_inv/g_lane[0].u_lane/_17896_/Y (OA211x2_ASAP7_75t_SL)
         2    1.9419    0.0195    0.0355    1.0831 v u_inv/g_lane[0].u_lane/_17908_/Y (OR3x2_ASAP7_75t_SL)
         1    1.1705    0.0145    0.0303    1.1134 v u_inv/g_lane[0].u_lane/_17911_/Y (MAJx2_ASAP7_75t_SL)
         1    1.0475    0.0208    0.0130    1.1263 ^ u_inv/g_lane[0].u_lane/_17913_/Y (OAI21x1_ASAP7_75t_SL)
         2    2.9712    0.0225    0.0279    1.1543 ^ u_inv/g_lane[0].u_lane/_17914_/Y (MAJx2_ASAP7_75t_SL)
         1    0.5337    0.0115    0.0195    1.1738 ^ u_inv/g_lane[0].u_lane/_17920_/Y (AO21x1_ASAP7_75t_SL)
         3   11.1702    0.0680    0.0471    1.2209 ^ u_inv/g_lane[0].u_lane/_17921_/Y (OA211x2_ASAP7_75t_SL)
         2    1.8397    0.0255    0.0359    1.2568 ^ u_inv/g_lane[0].u_lane/_17929_/Y (AO21x1_ASAP7_75t_SL)
         3    1.7014    0.0224    0.0245    1.2814 ^ u_inv/g_lane[0].u_lane/_17931_/Y (AO21x1_ASAP7_75t_SL)
         4    3.5858    0.0302    0.0375    1.3188 ^ u_inv/g_lane[0].u_lane/_17937_/Y (AO32x2_ASAP7_75t_SL)
         5    4.4109    0.0317    0.0323    1.3512 ^ u_inv/g_lane[0].u_lane/_17953_/Y (AO22x2_ASAP7_75t_SL)
         1    0.8778    0.0143    0.0199    1.3710 ^ u_inv/g_lane[0].u_lane/_17960_/Y (OR4x1_ASAP7_75t_SL)
         1    0.8431    0.0140    0.0177    1.3888 ^ u_inv/g_lane[0].u_lane/_17963_/Y (AO21x1_ASAP7_75t_SL)
         1    1.7237    0.0275    0.0415    1.4302 ^ u_inv/g_lane[0].u_lane/_17964_/Y (AND5x1_ASAP7_75t_SL)
         1    0.5636    0.0202    0.0225    1.4527 ^ u_inv/g_lane[0].u_lane/_17975_/Y (XNOR2x1_ASAP7_75t_SL)
                        0.0202    0.0000    1.4528 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.4528   data arrival time

                                  1.1626    1.1626   clock clk_main (rise edge)
                                  0.0000    1.1626   clock source latency
         1    2.6812    0.0258    0.0099    1.1725 ^ clk_main (in)
         1    3.2416    0.0167    0.0201    1.1926 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    4.6970    0.0177    0.0196    1.2122 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.1365    0.0108    0.0178    1.2300 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.1616    0.0105    0.0234    1.2535 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.4066    0.0126    0.0224    1.2758 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.6737    0.0199    0.0213    1.2971 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    5.8750    0.0156    0.0281    1.3252 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    3.0306    0.0123    0.0269    1.3521 ^ clkbuf_2_3_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    2.9164    0.0151    0.0184    1.3705 ^ wire6402/Y (BUFx3_ASAP7_75t_SL)
         3   10.5347    0.0216    0.0265    1.3970 ^ clkbuf_2_3_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    3.7267    0.0184    0.0245    1.4215 ^ wire6400/Y (BUFx3_ASAP7_75t_SL)
         3    7.4754    0.0175    0.0274    1.4489 ^ clkbuf_4_14_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.2053    0.0134    0.0267    1.4757 ^ clkbuf_5_29_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         7    9.9601    0.0198    0.0274    1.5031 ^ clkbuf_6_58__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.0076    0.0195    0.0296    1.5327 ^ clkbuf_leaf_449_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0197    0.0009    1.5336 ^ u_inv/g_lane[0].u_lane/product_2_high[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0350    1.4986   clock uncertainty
                                  0.0222    1.5209   clock reconvergence pessimism
                                 -0.0242    1.4966   library setup time
                                            1.4966   data required time
    -------------------------------------------------------------------------------------
                                            1.4966   data required time
                                           -1.4528   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0439   slack (MET)

2 Hold at FF
------------

The worst hold path ends on an inversion-engine register from the scan input port. The functional mode times it
too, since the scan input keeps its hold check there.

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
         1    2.8226    0.0119    0.0050    0.0050 ^ clk_main (in)
         1    3.4325    0.0092    0.0109    0.0159 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.2459    0.0102    0.0116    0.0275 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    5.6113    0.0065    0.0121    0.0396 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.3990    0.0061    0.0153    0.0549 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    3.6833    0.0072    0.0133    0.0682 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.9111    0.0105    0.0113    0.0795 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.3498    0.0085    0.0169    0.0965 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.1071    0.0075    0.0174    0.1138 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.2811    0.0107    0.0123    0.1261 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.3731    0.0071    0.0158    0.1420 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.7841    0.0109    0.0102    0.1522 ^ max_length6404/Y (BUFx4f_ASAP7_75t_SL)
         1    1.3840    0.0062    0.0170    0.1692 ^ clkbuf_4_11_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.9984    0.0111    0.0105    0.1797 ^ wire6407/Y (BUFx4f_ASAP7_75t_SL)
         2    4.5377    0.0076    0.0155    0.1952 ^ clkbuf_5_23_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         8   13.9486    0.0130    0.0165    0.2117 ^ clkbuf_6_47__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    8.7628    0.0119    0.0179    0.2296 ^ clkbuf_leaf_488_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0122    0.0009    0.2306 ^ u_inv/u_recip/remainder[5]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.2306 v input external delay
         1    7.6214    0.0251    0.0145    0.2451 v scan_in[11] (in)
         1    9.8143    0.0320    0.0282    0.2733 v hold8970/Y (BUFx2_ASAP7_75t_R)
                        0.0372    0.0064    0.2796 v u_inv/u_format/low_re[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2796   data arrival time

                                  0.0000    0.0000   clock clk_main (rise edge)
                                  0.0000    0.0000   clock source latency
         1    2.9503    0.0123    0.0058    0.0058 ^ clk_main (in)
         1    3.6388    0.0096    0.0122    0.0180 ^ wire6356/Y (BUFx3_ASAP7_75t_SL)
         1    5.6900    0.0107    0.0132    0.0311 ^ wire6355/Y (BUFx4f_ASAP7_75t_SL)
         2    6.1815    0.0067    0.0138    0.0449 ^ wire6354/Y (BUFx12f_ASAP7_75t_SL)
         1    1.6841    0.0062    0.0175    0.0624 ^ clkbuf_regs_0_clk_main/Y (BUFx12_ASAP7_75t_L)
         2    4.0139    0.0073    0.0149    0.0773 ^ clkbuf_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    5.1962    0.0108    0.0127    0.0900 ^ max_length6396/Y (BUFx4f_ASAP7_75t_L)
         2    6.9201    0.0090    0.0191    0.1091 ^ clkbuf_1_1_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.2348    0.0075    0.0198    0.1288 ^ clkbuf_2_2_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         1    4.5663    0.0112    0.0139    0.1427 ^ wire6405/Y (BUFx3_ASAP7_75t_SL)
         2    3.7071    0.0073    0.0179    0.1606 ^ clkbuf_2_2_1_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    5.1737    0.0123    0.0131    0.1737 ^ wire6403/Y (BUFx3_ASAP7_75t_SL)
         2    6.6758    0.0087    0.0191    0.1928 ^ clkbuf_4_9_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
         2    7.0349    0.0126    0.0127    0.2056 ^ wire6408/Y (BUFx4f_ASAP7_75t_SL)
         2    5.5914    0.0082    0.0202    0.2257 ^ clkbuf_5_18_0_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        11   16.3453    0.0145    0.0190    0.2447 ^ clkbuf_6_36__f_clk_main_regs/Y (BUFx12_ASAP7_75t_L)
        12    7.9350    0.0110    0.0208    0.2655 ^ clkbuf_leaf_184_clk_main_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0111    0.0005    0.2660 ^ u_inv/u_format/low_re[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.2740   clock uncertainty
                                  0.0000    0.2740   clock reconvergence pessimism
                                  0.0047    0.2786   library hold time
                                            0.2786   data required time
    -------------------------------------------------------------------------------------
                                            0.2786   data required time
                                           -0.2796   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0010   slack (MET)
