Timing of tcd, mode shift, corner slow, with the extracted parasitics

worst slack max 2303.0
worst slack min 27.5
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
scan_out[15] (output)                7202.5  416.4 6786.1 (MET)
u_csr.llr_scale[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 10150.1 3333.9 6816.3 (MET)
u_csr.read_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10147.8 1794.8 8353.1 (MET)
u_csr.write_byte[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10147.6 1776.6 8371.0 (MET)
u_csr.read_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10145.6 1766.5 8379.1 (MET)
u_csr.read_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10145.7 1766.2 8379.4 (MET)
u_csr.read_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10145.0 1764.3 8380.7 (MET)
u_csr.read_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10145.0 1764.3 8380.7 (MET)
u_csr.read_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10146.1 1765.0 8381.1 (MET)
u_csr.write_word[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10150.4 1765.3 8385.1 (MET)
u_csr.write_word[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10150.4 1765.3 8385.1 (MET)
u_csr.write_word[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10150.5 1764.6 8385.9 (MET)
u_csr.write_word[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10150.6 1764.2 8386.4 (MET)
u_csr.write_word[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10151.1 1763.7 8387.4 (MET)
u_csr.write_word[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10151.3 1763.5 8387.8 (MET)
s_axi_awready (output)               8912.5  521.9 8390.6 (MET)
s_axi_arready (output)               8912.5  521.2 8391.3 (MET)
u_csr.write_byte[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10145.0 1749.1 8395.9 (MET)
s_axi_wready (output)                8912.5  516.4 8396.1 (MET)
u_csr.write_strobe$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 10144.9 1747.8 8397.1 (MET)

max_delay/setup group clk_core

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
u_output.sb_llr[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10193.8 1227.0 8966.7 (MET)
u_output.sb_llr[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10191.8 1219.2 8972.6 (MET)
u_output.sb_bits[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10180.6 1194.5 8986.0 (MET)
u_output.sb_llr[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10193.5 1206.8 8986.7 (MET)
u_output.sb_bits[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10192.7 1204.1 8988.6 (MET)
u_output.sb_llr[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10176.9 1186.2 8990.7 (MET)
u_output.sb_bits[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10180.3 1189.1 8991.1 (MET)
u_output.sb_llr[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10177.0 1183.6 8993.4 (MET)
u_output.sb_bits[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10191.1 1197.1 8994.0 (MET)
u_output.sb_bits[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10193.7 1197.8 8995.9 (MET)
u_output.sb_bits[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10184.1 1187.5 8996.6 (MET)
u_output.sb_bits[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10180.8 1183.8 8997.0 (MET)
sb_llr[11] (output)                  9624.1  625.3 8998.7 (MET)
sb_llr[10] (output)                  9599.1  599.7 8999.4 (MET)
u_output.sb_bits[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10183.9 1183.7 9000.2 (MET)
u_output.sb_bits[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10185.7 1180.3 9005.4 (MET)
sb_llr[8] (output)                   9599.1  585.1 9013.9 (MET)
u_output.sb_llr[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10179.9 1161.7 9018.2 (MET)
sb_llr[7] (output)                   9599.1  579.6 9019.5 (MET)
u_output.sb_llr[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 10180.3 1159.6 9020.7 (MET)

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


Startpoint: u_csr.write_word[5]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_axi)
Endpoint: scan_out[15] (output port clocked by clk_axi)
Path Group: clk_axi
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_axi (rise edge)
                      237.1  237.1   clock network delay (propagated)
                22.2    0.0  237.1 ^ u_csr.write_word[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1    0.6   23.1   58.8  295.9 v u_csr.write_word[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     3    2.4   41.0   29.0  324.9 ^ _09953_/Y (INVx1_ASAP7_75t_R)
     2   12.4   74.3   46.8  371.6 v rebuffer4496/Y (INVx2_ASAP7_75t_R)
     1    4.8   21.6   43.8  415.5 v output2680/Y (BUFx3_ASAP7_75t_SL)
                21.7    0.9  416.4 v scan_out[15] (out)
                             416.4   data arrival time

                     10000.0 10000.0   clock clk_axi (rise edge)
                      237.5 10237.5   clock network delay (propagated)
                      -35.0 10202.5   clock uncertainty
                        0.0 10202.5   clock reconvergence pessimism
                            10202.5 ^ u_csr.enable[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                     -3000.0 7202.5   output external delay
                            7202.5   data required time
-------------------------------------------------------------------------
                            7202.5   data required time
                            -416.4   data arrival time
-------------------------------------------------------------------------
                            6786.1   slack (MET)


Startpoint: u_port_a.u_lifo.read_entry[0]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_output.sb_llr[11]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      246.4  246.4   clock network delay (propagated)
                37.1    0.0  246.4 ^ u_port_a.u_lifo.read_entry[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.6   45.0   78.6  325.0 ^ u_port_a.u_lifo.read_entry[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     9    6.9   78.8   55.6  380.6 v rebuffer442/Y (INVx1_ASAP7_75t_R)
     2    1.2   16.4   56.7  437.3 v _07363_/Y (AND2x2_ASAP7_75t_R)
     5    3.5   55.3   33.4  470.7 ^ _07364_/Y (INVx1_ASAP7_75t_R)
    21   20.8   89.7   85.6  556.3 ^ _07371_/Y (OR2x4_ASAP7_75t_R)
     6    6.1   52.9   73.2  629.5 ^ _08209_/Y (OR2x2_ASAP7_75t_R)
    20   19.8  109.3   78.7  708.2 ^ rebuffer1824/Y (BUFx3_ASAP7_75t_R)
     1    1.6   35.8   83.7  791.9 ^ _08727_/Y (OA332x1_ASAP7_75t_R)
     1    5.6   54.4   66.5  858.4 ^ _08729_/Y (OA211x2_ASAP7_75t_R)
     1    0.9   20.2   53.1  911.6 ^ _08731_/Y (OA211x2_ASAP7_75t_R)
     1    1.8   40.3   64.5  976.0 ^ _08736_/Y (AND5x1_ASAP7_75t_R)
     1    0.9   23.0   45.6 1021.7 ^ _08737_/Y (AND3x1_ASAP7_75t_R)
     1    3.4   62.1   75.8 1097.4 ^ _08742_/Y (AND5x1_ASAP7_75t_R)
     1    9.8   84.6   73.5 1170.9 ^ remap3645/Y (AO31x2_ASAP7_75t_R)
     1    2.6   48.0   55.4 1226.4 v _08764_/Y (INVx1_ASAP7_75t_R)
                48.0    0.7 1227.0 v u_output.sb_llr[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            1227.0   data arrival time

                     10000.0 10000.0   clock clk_core (rise edge)
                      212.7 10212.7   clock network delay (propagated)
                      -35.0 10177.7   clock uncertainty
                       32.7 10210.4   clock reconvergence pessimism
                            10210.4 ^ u_output.sb_llr[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -16.6 10193.8   library setup time
                            10193.8   data required time
-------------------------------------------------------------------------
                            10193.8   data required time
                            -1227.0   data arrival time
-------------------------------------------------------------------------
                            8966.7   slack (MET)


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
u_input.port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  218.7  257.3   38.6 (MET)
u_port_b.u_schedule.decoding[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.6  272.6   39.0 (MET)
u_port_b.u_schedule.disabled_blocks[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  233.5  273.1   39.5 (MET)
u_port_b.u_schedule.decoding[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.7  273.8   40.1 (MET)
u_input.enabled_history[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  232.5  272.6   40.1 (MET)
u_acs_array.pair_valid$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  218.3  259.0   40.7 (MET)
u_port_a.u_lifo.read_entry[2]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)  226.6  267.4   40.7 (MET)
u_port_a.u_schedule.disabled_blocks[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  230.2  271.0   40.8 (MET)
u_port_a.u_lifo.read_entry[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  226.0  267.3   41.4 (MET)
u_port_b.u_schedule.write_column[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  233.3  274.7   41.4 (MET)
u_output.sb_bits[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.8  275.3   41.5 (MET)
u_input.sym_phase$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  232.1  273.6   41.5 (MET)
u_output.sb_bits[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.8  276.0   42.2 (MET)
u_output.sb_bits[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.8  276.0   42.2 (MET)
u_front_end.distance_port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  218.4  260.7   42.3 (MET)
u_branch_metrics.half_port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  218.3  260.6   42.3 (MET)
u_port_b.u_schedule.write_column[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  232.3  274.7   42.3 (MET)
u_output.sb_bits[4]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.7  276.1   42.3 (MET)
u_port_b.u_schedule.write_column[4]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  233.2  275.7   42.5 (MET)
u_output.sb_bits[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  233.8  276.3   42.5 (MET)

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


Startpoint: u_branch_metrics.valid$_SDFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_input.port$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: min

Fanout    Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------------
                        0.0    0.0   clock clk_core (rise edge)
                      199.5  199.5   clock network delay (propagated)
                34.0    0.0  199.5 ^ u_branch_metrics.valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     2    0.9   25.5   57.8  257.2 v u_branch_metrics.valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                25.5    0.0  257.3 v u_input.port$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                             257.3   data arrival time

                        0.0    0.0   clock clk_core (rise edge)
                      237.6  237.6   clock network delay (propagated)
                        8.0  245.6   clock uncertainty
                      -37.0  208.5   clock reconvergence pessimism
                             208.5 ^ u_input.port$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       10.2  218.7   library hold time
                             218.7   data required time
-------------------------------------------------------------------------
                             218.7   data required time
                            -257.3   data arrival time
-------------------------------------------------------------------------
                              38.6   slack (MET)


LIMITS
