Timing of tcd, mode func, corner fast, with the extracted parasitics

worst slack max 337.4
worst slack min 7.1
tns max 0.0

SETUP, WORST ENDPOINTS
max_delay/setup group path delay

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_reset_control.u_core_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 2347.0   19.8 2327.2 (MET)
u_reset_control.u_axi_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 2347.2   19.7 2327.5 (MET)

max_delay/setup group clk_axi

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_csr.read_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.2 1567.8  860.4 (MET)
u_csr.write_byte[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.9 1558.7  869.2 (MET)
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.0 1555.6  872.4 (MET)
u_csr.read_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.0 1555.5  872.5 (MET)
u_csr.read_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.0 1554.9  873.1 (MET)
u_csr.read_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.7 1553.3  874.4 (MET)
u_csr.read_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.7 1553.3  874.4 (MET)
u_csr.write_byte[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.6 1545.5  882.1 (MET)
u_csr.write_strobe$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.0 1544.8  882.2 (MET)
u_csr.write_byte[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.3 1544.7  882.7 (MET)
u_csr.write_byte[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.9 1545.0  882.8 (MET)
u_csr.write_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2426.6 1543.6  883.0 (MET)
u_csr.write_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2426.7 1543.6  883.1 (MET)
u_csr.write_data_held$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2427.2 1544.1  883.1 (MET)
u_csr.write_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2426.6 1543.3  883.4 (MET)
u_csr.write_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2426.7 1543.1  883.6 (MET)
u_csr.write_byte[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.0 1544.2  883.8 (MET)
u_csr.write_byte[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.4 1544.4  883.9 (MET)
u_csr.s_axi_rdata[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2402.6 1518.5  884.1 (MET)
u_csr.write_byte[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2428.4 1544.1  884.3 (MET)

max_delay/setup group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
sb_llr[10] (output)                   665.6  328.2  337.4 (MET)
sb_llr[8] (output)                    665.6  321.6  344.0 (MET)
sb_llr[7] (output)                    665.6  318.5  347.1 (MET)
sb_llr[1] (output)                    665.6  316.3  349.3 (MET)
sb_llr[4] (output)                    665.6  312.4  353.2 (MET)
sb_llr[2] (output)                    665.6  312.3  353.3 (MET)
sb_llr[11] (output)                   690.6  336.9  353.7 (MET)
sb_llr[9] (output)                    665.6  298.2  367.5 (MET)
sb_llr[5] (output)                    665.6  288.9  376.7 (MET)
sb_llr[3] (output)                    665.6  288.0  377.7 (MET)
scan_out[9] (output)                  690.6  309.0  381.6 (MET)
scan_out[12] (output)                 690.6  300.0  390.6 (MET)
scan_out[14] (output)                 690.6  295.2  395.4 (MET)
scan_out[3] (output)                  690.6  289.6  401.0 (MET)
sym_phase (output)                    690.6  277.1  413.5 (MET)
scan_out[13] (output)                 690.6  275.1  415.5 (MET)
scan_out[6] (output)                  690.6  263.6  427.0 (MET)
scan_out[0] (output)                  690.6  263.2  427.4 (MET)
scan_out[4] (output)                  690.6  263.0  427.6 (MET)
scan_out[11] (output)                 690.6  259.9  430.7 (MET)

SETUP, WORST PATH
Startpoint: rst_core_n (input port clocked by clk_axi)
Endpoint: u_reset_control.u_core_sync.first_stage$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: path delay
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0 v input external delay
     1    1.9    8.3    3.3    3.3 v rst_core_n (in)
     1    5.7   12.4   12.2   15.5 v input2541/Y (BUFx3_ASAP7_75t_SL)
                17.4    4.3   19.8 v u_reset_control.u_core_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                              19.8   data arrival time

                     2352.0 2352.0   max_delay
                       -5.0 2347.0   library setup time
                            2347.0   data required time
-------------------------------------------------------------------------
                            2347.0   data required time
                             -19.8   data arrival time
-------------------------------------------------------------------------
                            2327.2   slack (MET)


Startpoint: s_axi_arvalid (input port clocked by clk_axi)
Endpoint: u_csr.read_word[4]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: clk_axi
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      141.4  141.4   clock network delay (propagated)
                     1290.0 1431.4 v input external delay
     1    1.6    7.6    2.9 1434.3 v s_axi_arvalid (in)
     1    1.0    4.9    9.8 1444.0 v input2548/Y (BUFx3_ASAP7_75t_SL)
     8   15.0   42.8   18.9 1462.9 v _08170_/Y (AND2x2_ASAP7_75t_L)
     6    8.8   66.2   59.1 1522.0 ^ rebuffer1699/Y (INVx1_ASAP7_75t_R)
     1    0.9   11.9   31.3 1553.2 ^ _08176_/Y (AO32x1_ASAP7_75t_R)
     1    0.7    5.5   14.5 1567.7 ^ hold5686/Y (BUFx2_ASAP7_75t_R)
                 5.5    0.0 1567.8 ^ u_csr.read_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            1567.8   data arrival time

                     2352.0 2352.0   clock clk_axi (rise edge)
                      123.7 2475.7   clock network delay (propagated)
                      -35.0 2440.7   clock uncertainty
                        0.0 2440.7   clock reconvergence pessimism
                            2440.7 ^ u_csr.read_word[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      -12.5 2428.2   library setup time
                            2428.2   data required time
-------------------------------------------------------------------------
                            2428.2   data required time
                            -1567.8   data arrival time
-------------------------------------------------------------------------
                             860.4   slack (MET)


Startpoint: spare_21_flop_0 (rising edge-triggered flip-flop clocked by clk_axi)
Endpoint: sb_llr[10] (output port clocked by clk_core)
Path Group: clk_core
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      141.7  141.7   clock network delay (propagated)
                14.7    0.0  141.7 ^ spare_21_flop_0/CLK (SDFHx1_ASAP7_75t_L)
     4    5.4   36.6   46.9  188.7 ^ spare_21_flop_0/QN (SDFHx1_ASAP7_75t_L)
     6   19.9   62.4   32.3  221.0 ^ spare_21_buf_0/Y (BUFx2_ASAP7_75t_L)
     3    5.8   43.3   42.1  263.1 v spare_19_inv_0/Y (INVx1_ASAP7_75t_L)
     1    3.2   30.3   25.0  288.0 ^ spare_09_nand2_0/Y (NAND2x1_ASAP7_75t_L)
     1    3.9   29.4   22.9  311.0 ^ spare_16_xor2_0/Y (XOR2x1_ASAP7_75t_L)
     1    4.6   11.8   16.1  327.1 ^ output2661/Y (BUFx3_ASAP7_75t_SL)
                12.1    1.1  328.2 ^ sb_llr[10] (out)
                             328.2   data arrival time

                     1176.0 1176.0   clock clk_core (rise edge)
                      139.6 1315.6   clock network delay (propagated)
                      -60.0 1255.6   inter-clock uncertainty
                        0.0 1255.6   clock reconvergence pessimism
                            1255.6 ^ u_port_b.u_schedule.difference_low_word[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     -590.0  665.6   output external delay
                             665.6   data required time
-------------------------------------------------------------------------
                             665.6   data required time
                            -328.2   data arrival time
-------------------------------------------------------------------------
                             337.4   slack (MET)


HOLD, WORST ENDPOINTS
min_delay/hold group clk_axi

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_csr.s_axi_rvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.9  162.0    7.1 (MET)
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  155.4  164.3    8.9 (MET)
u_csr.write_byte[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.7  164.6    9.9 (MET)
u_csr.write_strobe$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  153.9  164.0   10.0 (MET)
u_csr.read_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.9  165.3   10.4 (MET)
u_csr.write_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  153.5  164.6   11.1 (MET)
u_csr.write_byte[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.3  165.6   11.3 (MET)
u_csr.read_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.9  166.5   11.5 (MET)
u_csr.write_byte[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  155.7  167.3   11.6 (MET)
u_csr.write_byte[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  155.4  166.9   11.6 (MET)
u_csr.llr_scale[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  155.3  166.9   11.6 (MET)
u_csr.write_byte[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  155.7  167.5   11.8 (MET)
u_csr.write_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.3  166.2   11.9 (MET)
u_csr.write_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  153.6  166.4   12.8 (MET)
u_csr.write_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  154.1  167.5   13.4 (MET)
u_csr.s_axi_rdata[24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  139.5  153.6   14.1 (MET)
u_csr.write_byte[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  155.6  170.1   14.5 (MET)
u_csr.write_byte[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  137.9  152.7   14.8 (MET)
u_csr.write_byte[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  138.4  153.3   14.9 (MET)
u_csr.write_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  153.5  168.6   15.1 (MET)

min_delay/hold group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_port_a.u_lifo.g_entry[42].payload[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  141.1  150.9    9.8 (MET)
u_port_a.u_lifo.g_entry[20].payload[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.9  149.1   10.2 (MET)
u_port_b.u_lifo.g_entry[43].payload[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  137.8  148.7   10.9 (MET)
u_port_a.u_lifo.g_entry[6].payload[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  134.5  145.8   11.3 (MET)
u_port_a.u_lifo.g_entry[39].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.3  149.6   11.3 (MET)
u_port_a.u_lifo.g_entry[34].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  137.2  148.6   11.4 (MET)
u_front_end.symbol[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  148.5  160.1   11.6 (MET)
u_port_a.u_lifo.g_entry[27].payload[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  137.9  149.5   11.6 (MET)
u_branch_metrics.subset_symbol[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  145.7  157.6   11.9 (MET)
u_port_b.u_lifo.g_entry[14].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.2  150.2   11.9 (MET)
u_port_b.u_lifo.g_entry[24].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.9  151.0   12.1 (MET)
u_port_b.u_lifo.g_entry[22].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  139.4  151.6   12.2 (MET)
u_port_a.u_schedule.difference_low_word[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  145.4  157.8   12.4 (MET)
u_port_b.u_reslicer.early_subset[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.1  147.7   12.5 (MET)
u_port_b.u_lifo.g_entry[36].payload[12]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  137.5  150.1   12.6 (MET)
u_port_a.u_lifo.g_entry[25].payload[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.5  151.2   12.7 (MET)
u_port_a.u_schedule.difference_low_word[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  145.9  158.6   12.7 (MET)
u_port_a.u_traceback.symbol_entry[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.3  148.0   12.8 (MET)
u_port_a.u_lifo.g_entry[43].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  137.3  150.4   13.1 (MET)
u_front_end.symbol[25]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  149.7  162.9   13.2 (MET)

HOLD, WORST PATH
Startpoint: s_axi_rready (input port clocked by clk_axi)
Endpoint: u_csr.s_axi_rvalid$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: clk_axi
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      123.6  123.6   clock network delay (propagated)
                        0.0  123.6 ^ input external delay
     1    1.9    8.9    3.0  126.6 ^ s_axi_rready (in)
     1    5.0   12.0   11.2  137.8 ^ input2557/Y (BUFx3_ASAP7_75t_SL)
     1    0.6    6.6    7.8  145.6 v _10002_/Y (INVx1_ASAP7_75t_R)
     1    0.8    7.3   16.4  161.9 v _10003_/Y (AO32x1_ASAP7_75t_R)
                 7.3    0.1  162.0 v u_csr.s_axi_rvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             162.0   data arrival time

                        0.0    0.0   clock clk_axi (rise edge)
                      141.5  141.5   clock network delay (propagated)
                        8.0  149.5   clock uncertainty
                        0.0  149.5   clock reconvergence pessimism
                             149.5 ^ u_csr.s_axi_rvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        5.3  154.9   library hold time
                             154.9   data required time
-------------------------------------------------------------------------
                             154.9   data required time
                            -162.0   data arrival time
-------------------------------------------------------------------------
                               7.1   slack (MET)


Startpoint: u_port_a.u_lifo.g_entry[40].payload[22]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_port_a.u_lifo.g_entry[42].payload[15]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      116.5  116.5   clock network delay (propagated)
                25.2    0.0  116.5 ^ u_port_a.u_lifo.g_entry[40].payload[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.3   19.3   34.1  150.6 v u_port_a.u_lifo.g_entry[40].payload[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                19.3    0.2  150.9 v u_port_a.u_lifo.g_entry[42].payload[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             150.9   data arrival time

                        0.0    0.0   clock clk_core (rise edge)
                      140.4  140.4   clock network delay (propagated)
                        8.0  148.4   clock uncertainty
                      -14.0  134.4   clock reconvergence pessimism
                             134.4 ^ u_port_a.u_lifo.g_entry[42].payload[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        6.7  141.1   library hold time
                             141.1   data required time
-------------------------------------------------------------------------
                             141.1   data required time
                            -150.9   data arrival time
-------------------------------------------------------------------------
                               9.8   slack (MET)


LIMITS
