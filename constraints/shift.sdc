# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two clock pins may arrive up to 25 ps apart, either way, so the paths between
# the clocks take that skew on top of the uncertainty.
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 60 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 33 -from [get_clocks clk_axi] -to [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so it takes twice the standard cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode: every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chains 0 to 14 shift on clk_core, chain 15 on clk_axi.
set outside [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 3000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 3000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival clk_axi]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# FUNCTIONAL PORTS
# The functional ports keep their functional budgets, which the slow shift clock meets with room.
set outside [at_mean_arrival clk_core]
set symbol_inputs [get_ports {sym_valid sym_port sym_data[*]}]
set_input_delay {*}$outside -max 530 $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs
set core_outputs [get_ports {sym_phase sb_valid sb_port sb_llr[*] sb_bits[*]}]
set_output_delay {*}$outside -max 590 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$outside -max 1290 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1290 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RESETS
# Both resets are asynchronous and bounded as in functional mode, without a hold check.
set reset_inputs [get_ports {rst_core_n rst_axi_n}]
set_input_delay -clock clk_axi 0 $reset_inputs
set_max_delay -ignore_clock_latency 2352 -from $reset_inputs
set_false_path -hold -from $reset_inputs
