Timing of tcd, mode func, corner slow, with the extracted parasitics

worst slack max 43.0
worst slack min 25.2
tns max 0.0

SETUP, WORST ENDPOINTS
max_delay/setup group path delay

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_reset_control.u_axi_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 2338.6   35.6 2303.0 (MET)
u_reset_control.u_core_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L) 2338.6   35.3 2303.3 (MET)

max_delay/setup group clk_axi

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_csr.s_axi_rdata[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2471.3 1842.4  628.9 (MET)
u_csr.s_axi_rdata[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2480.9 1805.0  675.9 (MET)
u_csr.s_axi_rdata[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.7 1798.4  681.3 (MET)
u_csr.s_axi_rdata[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.5 1781.8  697.8 (MET)
u_csr.read_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2499.8 1794.8  705.1 (MET)
u_csr.s_axi_rdata[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2481.0 1772.1  708.9 (MET)
u_csr.s_axi_rdata[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.3 1768.7  710.6 (MET)
u_csr.s_axi_rdata[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.6 1767.7  711.9 (MET)
u_csr.s_axi_rdata[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2478.9 1765.1  713.8 (MET)
u_csr.s_axi_rdata[9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.2 1763.1  716.1 (MET)
u_csr.s_axi_rdata[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.4 1763.1  716.2 (MET)
u_csr.s_axi_rdata[17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.6 1763.1  716.4 (MET)
u_csr.s_axi_rdata[30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.6 1763.2  716.4 (MET)
u_csr.s_axi_rdata[15]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2479.4 1762.0  717.4 (MET)
u_csr.s_axi_rdata[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2481.0 1762.3  718.6 (MET)
u_csr.s_axi_rdata[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2480.7 1760.6  720.1 (MET)
u_csr.write_byte[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2499.6 1776.6  723.0 (MET)
u_csr.s_axi_rdata[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2481.1 1756.6  724.5 (MET)
u_csr.s_axi_rdata[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2480.7 1751.3  729.4 (MET)
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2497.6 1766.5  731.1 (MET)

max_delay/setup group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_acs_array.g_butterfly[2].g_state[0].u_unit.survivor_margin[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.7 1293.7   43.0 (MET)
u_acs_array.g_butterfly[4].g_state[3].u_unit.survivor_margin[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1349.5 1305.0   44.4 (MET)
u_acs_array.g_butterfly[4].g_state[3].u_unit.survivor_margin[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1349.5 1304.9   44.6 (MET)
u_acs_array.g_butterfly[4].g_state[3].u_unit.survivor_margin[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1349.6 1304.8   44.8 (MET)
u_acs_array.g_butterfly[4].g_state[3].u_unit.survivor_margin[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1349.6 1304.6   45.0 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.difference[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1342.3 1290.4   51.8 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.difference[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1342.3 1290.3   52.0 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.difference[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1342.3 1290.2   52.1 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.survivor_margin[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.1 1283.2   52.9 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.survivor_margin[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.3 1283.0   53.3 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.survivor_margin[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.4 1282.6   53.7 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.survivor_margin[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.3 1282.3   54.0 (MET)
u_acs_array.g_butterfly[3].g_state[3].u_unit.difference[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1343.0 1286.4   56.6 (MET)
u_acs_array.g_butterfly[5].g_state[0].u_unit.difference[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1337.0 1280.0   57.0 (MET)
u_acs_array.g_butterfly[5].g_state[0].u_unit.difference[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.9 1279.7   57.2 (MET)
u_acs_array.g_butterfly[5].g_state[0].u_unit.difference[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1337.1 1279.6   57.4 (MET)
u_acs_array.g_butterfly[7].g_state[3].u_unit.survivor_margin[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1336.0 1277.7   58.3 (MET)
u_acs_array.g_butterfly[7].g_state[1].u_unit.survivor_margin[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1352.2 1292.9   59.3 (MET)
u_acs_array.g_butterfly[6].g_state[2].u_unit.survivor_margin[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1334.8 1275.4   59.4 (MET)
u_acs_array.g_butterfly[5].g_state[0].u_unit.difference[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1337.8 1275.9   61.9 (MET)

SETUP, WORST PATH
Startpoint: rst_axi_n (input port clocked by clk_axi)
Endpoint: u_reset_control.u_axi_sync.first_stage$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: path delay
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0 ^ input external delay
     1    1.9   19.7    7.3    7.3 ^ rst_axi_n (in)
     1    6.2   26.8   25.3   32.7 ^ input2540/Y (BUFx3_ASAP7_75t_SL)
                27.8    2.9   35.6 ^ u_reset_control.u_axi_sync.first_stage$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                              35.6   data arrival time

                     2352.0 2352.0   max_delay
                      -13.4 2338.6   library setup time
                            2338.6   data required time
-------------------------------------------------------------------------
                            2338.6   data required time
                             -35.6   data arrival time
-------------------------------------------------------------------------
                            2303.0   slack (MET)


Startpoint: u_counters.counts[98]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_csr.s_axi_rdata[2]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: clk_axi
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                     1176.0 1176.0   clock clk_core (rise edge)
                      249.7 1425.7   clock network delay (propagated)
                43.4    0.0 1425.7 ^ u_counters.counts[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     6    5.1   63.7   93.5 1519.2 v u_counters.counts[98]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   23.9   74.7 1593.9 v _07572_/Y (OA33x2_ASAP7_75t_R)
     1    1.4   31.9   50.4 1644.3 v _07573_/Y (OA332x1_ASAP7_75t_R)
     2    1.8   34.3   28.1 1672.3 ^ _07574_/Y (INVx1_ASAP7_75t_R)
     1    0.7   26.4   54.7 1727.0 ^ _07577_/Y (AO332x1_ASAP7_75t_R)
     1    0.6   13.5   38.5 1765.5 ^ hold4963/Y (BUFx4_ASAP7_75t_R)
     1    3.1   28.8   35.0 1800.5 ^ hold5624/Y (BUFx2_ASAP7_75t_R)
     1    1.7   24.9   22.2 1822.7 v spare_22_nor2_1/Y (NOR2x1_ASAP7_75t_L)
     1    1.6   25.3   19.3 1842.1 ^ spare_21_inv_1/Y (INVx1_ASAP7_75t_L)
                25.3    0.3 1842.4 ^ u_csr.s_axi_rdata[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            1842.4   data arrival time

                     2352.0 2352.0   clock clk_axi (rise edge)
                      205.4 2557.4   clock network delay (propagated)
                      -60.0 2497.4   inter-clock uncertainty
                        0.0 2497.4   clock reconvergence pessimism
                            2497.4 ^ u_csr.s_axi_rdata[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      -26.1 2471.3   library setup time
                            2471.3   data required time
-------------------------------------------------------------------------
                            2471.3   data required time
                            -1842.4   data arrival time
-------------------------------------------------------------------------
                             628.9   slack (MET)


Startpoint: u_branch_metrics.g_copy[1].copy[8]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_acs_array.g_butterfly[2].g_state[0].u_unit.survivor_margin[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      251.8  251.8   clock network delay (propagated)
                50.0    0.0  251.8 ^ u_branch_metrics.g_copy[1].copy[8]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    10    6.8   56.4   98.3  350.0 v u_branch_metrics.g_copy[1].copy[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     2    2.3   19.4   39.9  390.0 v u_acs_array._14788_/Y (OR2x2_ASAP7_75t_L)
     2    2.5  124.7  121.2  511.1 v u_acs_array._14789_/SN (FAx1_ASAP7_75t_R)
     1    1.8  100.9   82.6  593.7 ^ u_acs_array._14808_/CON (FAx1_ASAP7_75t_R)
     1    1.4   65.8   52.6  646.3 v u_acs_array._14809_/CON (FAx1_ASAP7_75t_R)
     1    1.5   86.6   59.4  705.7 ^ u_acs_array._14810_/CON (FAx1_ASAP7_75t_R)
     1    1.8   74.9   58.0  763.8 v u_acs_array._14811_/CON (FAx1_ASAP7_75t_R)
     1    1.7   93.0   64.0  827.8 ^ u_acs_array._14812_/CON (FAx1_ASAP7_75t_R)
     1    1.8   77.5   54.8  882.6 v u_acs_array._14813_/CON (FAx1_ASAP7_75t_R)
     1    1.7  100.8   64.5  947.1 ^ u_acs_array._14814_/CON (FAx1_ASAP7_75t_R)
     1    0.7   46.1   43.4  990.5 v u_acs_array._14818_/CON (FAx1_ASAP7_75t_R)
     1    1.4   27.8   18.9 1009.4 ^ u_acs_array._14819_/Y (INVx1_ASAP7_75t_SL)
     1    1.5   50.6   36.4 1045.8 v u_acs_array._14820_/CON (FAx1_ASAP7_75t_R)
     1    0.9   56.9   36.7 1082.6 ^ u_acs_array._14821_/CON (FAx1_ASAP7_75t_L)
    19   12.1   53.9   49.9 1132.5 v u_acs_array._14823_/Y (XOR2x2_ASAP7_75t_SL)
     3    1.9   15.9   33.7 1166.2 v u_acs_array._19200_/Y (AND2x2_ASAP7_75t_SL)
     3    1.7   23.8   31.8 1198.0 v u_acs_array._19204_/Y (AO21x1_ASAP7_75t_L)
     2    1.2   20.7   40.8 1238.8 v u_acs_array._19207_/Y (AO21x1_ASAP7_75t_R)
     1    0.5   13.6   14.4 1253.2 ^ u_acs_array._19208_/Y (INVx1_ASAP7_75t_R)
     1    0.6   21.6   40.5 1293.6 ^ u_acs_array._19210_/Y (AO221x1_ASAP7_75t_R)
                21.6    0.0 1293.7 ^ u_acs_array.g_butterfly[2].g_state[0].u_unit.survivor_margin[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            1293.7   data arrival time

                     1176.0 1176.0   clock clk_core (rise edge)
                      205.9 1381.9   clock network delay (propagated)
                      -35.0 1346.9   clock uncertainty
                       12.7 1359.6   clock reconvergence pessimism
                            1359.6 ^ u_acs_array.g_butterfly[2].g_state[0].u_unit.survivor_margin[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -22.9 1336.7   library setup time
                            1336.7   data required time
-------------------------------------------------------------------------
                            1336.7   data required time
                            -1293.7   data arrival time
-------------------------------------------------------------------------
                              43.0   slack (MET)


HOLD, WORST ENDPOINTS
min_delay/hold group clk_axi

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  251.7  279.2   27.5 (MET)
u_csr.s_axi_rvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  250.5  280.7   30.2 (MET)
u_csr.llr_scale[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  256.3  288.4   32.1 (MET)
u_csr.s_axi_rdata[24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  225.5  263.1   37.6 (MET)
u_csr.write_byte[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  221.9  261.5   39.6 (MET)
u_csr.write_byte[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  222.0  261.8   39.9 (MET)
u_csr.write_byte[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  250.3  290.3   40.0 (MET)
u_csr.write_byte[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  220.7  260.9   40.2 (MET)
u_csr.write_byte[6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  221.0  261.4   40.4 (MET)
u_csr.s_axi_rdata[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  222.1  263.1   41.0 (MET)
u_csr.write_word[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  220.2  261.2   41.0 (MET)
u_csr.write_strobe$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  249.7  290.9   41.2 (MET)
u_csr.write_strobe$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  220.5  262.0   41.5 (MET)
u_csr.llr_scale[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  221.9  263.4   41.5 (MET)
u_csr.s_axi_rdata[18]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  220.9  262.4   41.5 (MET)
u_csr.write_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  249.3  290.8   41.5 (MET)
u_csr.read_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  250.4  292.3   41.8 (MET)
u_csr.s_axi_rdata[16]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  220.7  262.7   42.0 (MET)
u_csr.s_axi_rdata[21]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  221.0  263.0   42.0 (MET)
u_csr.s_axi_rdata[8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  222.5  264.8   42.3 (MET)

min_delay/hold group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_branch_metrics.subset_symbol[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  252.5  277.8   25.2 (MET)
u_port_a.u_schedule.decision_word[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  259.1  284.3   25.3 (MET)
u_port_a.u_schedule.difference_low_word[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  255.6  283.8   28.2 (MET)
u_port_a.u_lifo.g_entry[42].payload[15]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  242.2  270.4   28.2 (MET)
u_port_b.u_schedule.difference_low_word[47]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  255.0  283.3   28.3 (MET)
u_port_b.u_lifo.g_entry[43].payload[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  237.7  266.6   28.9 (MET)
u_port_b.u_schedule.difference_low_word[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  258.1  287.2   29.1 (MET)
u_port_b.u_schedule.difference_low_word[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  255.4  284.7   29.3 (MET)
u_port_a.u_lifo.g_entry[20].payload[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  238.2  267.7   29.5 (MET)
u_port_b.u_lifo.g_entry[36].payload[12]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  239.8  269.5   29.7 (MET)
u_port_a.u_lifo.g_entry[34].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  238.3  268.0   29.7 (MET)
u_port_b.u_schedule.difference_low_word[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  256.5  286.7   30.2 (MET)
u_port_b.u_schedule.difference_low_word[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  259.8  290.1   30.3 (MET)
u_port_a.u_lifo.g_entry[6].payload[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.8  264.6   30.8 (MET)
u_port_b.u_schedule.difference_low_word[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  260.4  291.5   31.1 (MET)
u_port_a.u_schedule.difference_low_word[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  255.7  287.1   31.4 (MET)
u_port_b.u_schedule.difference_low_word[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  259.8  291.5   31.7 (MET)
u_port_a.u_lifo.g_entry[39].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  240.2  271.9   31.7 (MET)
u_port_b.u_lifo.g_entry[22].valid_flag$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  241.2  273.0   31.8 (MET)
u_port_a.u_lifo.g_entry[27].payload[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  236.0  268.2   32.1 (MET)

HOLD, WORST PATH
Startpoint: s_axi_araddr[2] (input port clocked by clk_axi)
Endpoint: u_csr.read_word[0]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk_axi)
Path Group: clk_axi
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      205.4  205.4   clock network delay (propagated)
                        0.0  205.4 v input external delay
     1    1.5   15.0    4.7  210.1 v s_axi_araddr[2] (in)
     1   10.4   34.8   24.8  234.9 v input2542/Y (BUFx3_ASAP7_75t_SL)
     1    0.7   15.0   44.3  279.2 v _08172_/Y (AO32x1_ASAP7_75t_R)
                15.0    0.1  279.2 v u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                             279.2   data arrival time

                        0.0    0.0   clock clk_axi (rise edge)
                      238.4  238.4   clock network delay (propagated)
                        8.0  246.4   clock uncertainty
                        0.0  246.4   clock reconvergence pessimism
                             246.4 ^ u_csr.read_word[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        5.3  251.7   library hold time
                             251.7   data required time
-------------------------------------------------------------------------
                             251.7   data required time
                            -279.2   data arrival time
-------------------------------------------------------------------------
                              27.5   slack (MET)


Startpoint: u_front_end.symbol[13]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_branch_metrics.subset_symbol[27]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      215.8  215.8   clock network delay (propagated)
                19.1    0.0  215.8 ^ u_front_end.symbol[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    1.9   35.9   61.7  277.5 v u_front_end.symbol[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                35.9    0.3  277.8 v u_branch_metrics.subset_symbol[27]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             277.8   data arrival time

                        0.0    0.0   clock clk_core (rise edge)
                      253.3  253.3   clock network delay (propagated)
                        8.0  261.3   clock uncertainty
                      -20.0  241.3   clock reconvergence pessimism
                             241.3 ^ u_branch_metrics.subset_symbol[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       11.2  252.5   library hold time
                             252.5   data required time
-------------------------------------------------------------------------
                             252.5   data required time
                            -277.8   data arrival time
-------------------------------------------------------------------------
                              25.2   slack (MET)


LIMITS
