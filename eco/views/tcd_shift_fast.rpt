Timing of tcd, mode shift, corner fast, with the extracted parasitics

worst slack max 2327.2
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
scan_out[15] (output)                7106.4  232.2 6874.2 (MET)
u_csr.llr_scale[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 10077.2 3189.6 6887.6 (MET)
u_csr.read_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.2 1567.8 8508.5 (MET)
u_csr.write_byte[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.9 1558.7 8517.2 (MET)
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.0 1555.6 8520.4 (MET)
u_csr.read_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.0 1555.5 8520.5 (MET)
u_csr.read_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.0 1554.9 8521.1 (MET)
u_csr.read_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.7 1553.3 8522.4 (MET)
u_csr.read_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.7 1553.3 8522.4 (MET)
u_csr.write_byte[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.6 1545.5 8530.1 (MET)
u_csr.write_strobe$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.0 1544.8 8530.2 (MET)
u_csr.write_byte[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.3 1544.7 8530.7 (MET)
u_csr.write_byte[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.9 1545.0 8530.8 (MET)
u_csr.write_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10074.6 1543.6 8531.0 (MET)
u_csr.write_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10074.7 1543.6 8531.1 (MET)
u_csr.write_data_held$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10075.2 1544.1 8531.1 (MET)
u_csr.write_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10074.6 1543.3 8531.4 (MET)
u_csr.write_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10074.7 1543.1 8531.6 (MET)
u_csr.write_byte[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.0 1544.2 8531.8 (MET)
u_csr.write_byte[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10076.4 1544.4 8531.9 (MET)

max_delay/setup group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
sb_llr[10] (output)                  9494.3  328.2 9166.1 (MET)
sb_llr[8] (output)                   9494.3  321.6 9172.7 (MET)
sb_llr[7] (output)                   9494.3  318.5 9175.7 (MET)
sb_llr[1] (output)                   9494.3  316.3 9178.0 (MET)
sb_llr[4] (output)                   9494.3  312.4 9181.9 (MET)
sb_llr[2] (output)                   9494.3  312.3 9182.0 (MET)
sb_llr[11] (output)                  9519.3  336.9 9182.4 (MET)
sb_llr[9] (output)                   9494.3  298.2 9196.1 (MET)
sb_llr[5] (output)                   9494.3  288.9 9205.3 (MET)
sb_llr[3] (output)                   9494.3  288.0 9206.3 (MET)
sym_phase (output)                   9519.3  277.1 9242.2 (MET)
u_input.valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 10073.5  802.6 9271.0 (MET)
sb_llr[0] (output)                   9519.3  231.6 9287.7 (MET)
sb_llr[6] (output)                   9519.3  229.8 9289.5 (MET)
sb_bits[7] (output)                  9519.3  225.2 9294.1 (MET)
u_input.protocol_error[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 10079.4  785.0 9294.4 (MET)
u_input.protocol_error[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 10079.4  774.9 9304.5 (MET)
sb_bits[6] (output)                  9519.3  214.3 9305.0 (MET)
sb_bits[0] (output)                  9519.3  212.5 9306.7 (MET)
sb_bits[9] (output)                  9519.3  212.0 9307.3 (MET)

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


Startpoint: u_csr.write_word[5]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_axi)
Endpoint: scan_out[15] (output port clocked by clk_axi)
Path Group: clk_axi
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      141.1  141.1   clock network delay (propagated)
                13.4    0.0  141.1 ^ u_csr.write_word[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.7   11.2   30.0  171.1 v u_csr.write_word[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     3    2.8   19.7   13.5  184.6 ^ _09953_/Y (INVx1_ASAP7_75t_R)
     2   12.6   38.5   19.8  204.4 v rebuffer4496/Y (INVx2_ASAP7_75t_R)
     1    4.8   12.0   26.9  231.3 v output2680/Y (BUFx3_ASAP7_75t_SL)
                12.2    0.9  232.2 v scan_out[15] (out)
                             232.2   data arrival time

                     10000.0 10000.0   clock clk_axi (rise edge)
                      141.4 10141.4   clock network delay (propagated)
                      -35.0 10106.4   clock uncertainty
                        0.0 10106.4   clock reconvergence pessimism
                            10106.4 ^ u_csr.s_axi_bvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                     -3000.0 7106.4   output external delay
                            7106.4   data required time
-------------------------------------------------------------------------
                            7106.4   data required time
                            -232.2   data arrival time
-------------------------------------------------------------------------
                            6874.2   slack (MET)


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

                     10000.0 10000.0   clock clk_core (rise edge)
                      144.3 10144.3   clock network delay (propagated)
                      -60.0 10084.3   inter-clock uncertainty
                        0.0 10084.3   clock reconvergence pessimism
                            10084.3 ^ u_port_a.u_schedule.read_enable$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                     -590.0 9494.3   output external delay
                            9494.3   data required time
-------------------------------------------------------------------------
                            9494.3   data required time
                            -328.2   data arrival time
-------------------------------------------------------------------------
                            9166.1   slack (MET)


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
u_input.port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  136.3  150.0   13.7 (MET)
u_port_b.u_schedule.decoding[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  143.3  157.7   14.4 (MET)
u_port_b.u_schedule.disabled_blocks[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  143.2  158.0   14.8 (MET)
u_acs_array.pair_valid$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  135.8  150.7   14.9 (MET)
u_port_a.u_schedule.disabled_blocks[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  138.7  153.7   15.0 (MET)
u_port_b.u_schedule.decoding[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  143.4  158.4   15.0 (MET)
u_input.enabled_history[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  142.1  157.2   15.1 (MET)
u_port_a.u_lifo.read_entry[2]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)  134.7  149.9   15.2 (MET)
u_port_a.u_lifo.read_entry[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  134.5  149.9   15.4 (MET)
u_output.sb_bits[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  140.6  156.0   15.5 (MET)
u_port_b.u_schedule.write_column[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  142.8  158.4   15.6 (MET)
u_branch_metrics.half_port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.8  151.4   15.7 (MET)
u_output.sb_bits[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  140.5  156.3   15.8 (MET)
u_output.sb_bits[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  140.5  156.3   15.8 (MET)
u_output.sb_bits[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  140.4  156.3   15.9 (MET)
u_input.sym_phase$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  141.6  157.5   15.9 (MET)
u_front_end.distance_port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.9  151.8   15.9 (MET)
u_output.sb_bits[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  140.5  156.4   16.0 (MET)
u_port_a.u_schedule.read_enable$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  138.8  154.8   16.0 (MET)
u_branch_metrics.live$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  135.6  151.7   16.1 (MET)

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


Startpoint: u_branch_metrics.valid$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_input.port$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      120.1  120.1   clock network delay (propagated)
                22.2    0.0  120.1 ^ u_branch_metrics.valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.1   13.0   29.8  149.9 v u_branch_metrics.valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                13.0    0.0  150.0 v u_input.port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             150.0   data arrival time

                        0.0    0.0   clock clk_core (rise edge)
                      140.9  140.9   clock network delay (propagated)
                        8.0  148.9   clock uncertainty
                      -19.8  129.0   clock reconvergence pessimism
                             129.0 ^ u_input.port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        7.3  136.3   library hold time
                             136.3   data required time
-------------------------------------------------------------------------
                             136.3   data required time
                            -150.0   data arrival time
-------------------------------------------------------------------------
                              13.7   slack (MET)


LIMITS
