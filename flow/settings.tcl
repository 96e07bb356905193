# FLOORPLAN
set core_margin 2.16                    ;# die edge to core, eight rows and a whole number of M4 tracks
set macro_master fakeregfile_128x64
set macro_channel 5.0                   ;# pin channel on the west side of each SRAM
set macro_orientation R0                ;# upright, pins facing west
set macro_halo 1.08                     ;# rows kept clear around each SRAM
set macro_pin_track 0.018               ;# um from the SRAM's west edge to the M5 track over its pins
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# OUTPUT REGISTER
set output_register u_output
set output_region_width 4.32            ;# um in from the core edge at the sb pins
set output_region_margin 2.16           ;# um beyond the sb pins, along the edge
set output_cone_ports sb_llr*            ;# their whole fan-in cones join the region: the sign select and LLR_NEG

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set grid_rail_pitch 0.54
# The block is fed at bump points on M9 (0.4 ohm a square), so M8 and M9 are drawn at
# their widest (2 um) every 6.0 um to spread the current from each bump. Straps over
# 1 um wide need 1 um between them by the LEF's spacing table.
set grid_straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
    M7 {width 0.544 spacing 0.128 pitch 5.4 offset 1.0}
    M8 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
    M9 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
}
set macro_strap {width 0.12 spacing 0.072 pitch 2.0 offset 0.5}
set feed_pitch 50.0                     ;# supply bumps above the block, per rail
set feed_pad 16.0                       ;# square pad under each bump
set feed_step 4.0                       ;# pad vias modelled as points this far apart

# SCAN
set scan_chains 16
set scan_axi_chain 15
set scan_chain_limit 750
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_leaf_stripe 10.8               ;# um, stripe of the leaf centres in the restitch
set scan_skip_pattern {u_reset_control.u_*_sync.*}   ;# both stages of each reset synchronizer

# PLACEMENT
set place_density 0.60
set buffer_cell BUFx2_ASAP7_75t_L

# SPARE CELLS
# The mix, pitch and counts are derived in the specification.
set spare_prefix spare_
set spare_reach 20.0                    ;# um in x and in y from any row position to a group
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_mix {
    nand2 NAND2x1_ASAP7_75t_L 2  nor2 NOR2x1_ASAP7_75t_L 2  inv INVx1_ASAP7_75t_L 2
    xor2 XOR2x1_ASAP7_75t_L 1  xnor2 XNOR2x1_ASAP7_75t_L 1  ao22 AO22x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1  flop SDFHx1_ASAP7_75t_L 2
}
set spare_dense_offset 6.0              ;# um from the registers' centre to the dense groups
set spare_dense_pitch 5.4               ;# um between the dense groups
set spare_clock_gates {
    u_port_?.u_lifo.g_entry*.u_entry_clock.u_cell u_counters.g_counter*.u_count_clock.u_cell
}                                       ;# gates that pass few edges under the workload

# CLOCK TREE
set full_rate_gates {
    u_input.u_data_clock u_front_end.u_distance_clock u_front_end.u_metric_clock
    u_branch_metrics.u_half_clock u_branch_metrics.u_copy_clock u_branch_metrics.u_group_clock
    u_branch_metrics.u_column_clock u_acs_array.u_select_clock u_acs_array.u_loop_clock
    u_port_a.u_port_clock u_port_a.u_tracer_clock u_port_a.u_schedule.u_symbol_clock
    u_port_a.u_schedule.u_decision_clock u_port_b.u_port_clock u_port_b.u_tracer_clock
    u_port_b.u_schedule.u_symbol_clock u_port_b.u_schedule.u_decision_clock
}                                       ;# gates that pass every edge or every other one under load
set clock_root_buffer BUFx12f_ASAP7_75t_L
# A BUFx12f reaches the 60 ps slew at SS with 52 fF, so a leaf of 64 clock pins (29.6 fF)
# keeps 22 fF, about 130 um, for its wire. Every group of up to 64 registers takes one leaf.
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 64
# Leaf cells, cheapest first. The leaf slew stays 5 ps inside the tree's limit for routing.
set clock_leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_slew 55                  ;# ps at the slow corner
set clock_leaf_balance 5.0              ;# ps from the common arrival that sizing may take a leaf
# The routed register skew came 4.3 to 5.2 ps above the tree stage's estimate in three of the
# first four 2.0 layouts, so the estimate aims 5 ps under the 25 ps bound.
set clock_skew_aim 20.0                 ;# ps of clk_core register skew at SS by the tree stage's estimate
set clock_skew_bound 25.0               ;# ps, routed, above which the ECO stage repairs the skew
set clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set clock_leaf_energy {
    BUFx4f_ASAP7_75t_L 1.5 BUFx6f_ASAP7_75t_L 2.1 BUFx8_ASAP7_75t_L 2.3 BUFx12f_ASAP7_75t_L 4.1
}                                       ;# fJ an edge at TT, input pin included
set clock_quiet_gates $spare_clock_gates ;# their leaves pass few edges under load
set clock_max_slew 60                   ;# ps at the slow corner
set clock_max_skew 40
set sram_clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_trim_limit 4
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_gate_cell ICGx5_ASAP7_75t_L     ;# 51 ps of slew on an SRAM clock pin at SS, where ICGx1 gives 286
set sram_tap_reach 60                   ;# um from the SRAM clock buffer to the tree net's pins
set sram_clock_lead 60                  ;# ps ahead of the registers at the slow corner

# REPAIR
set setup_margin 10
set hold_margin 10

# ROUTING
set route_adjustments {M2-M7 0.25}      ;# share of each layer's tracks kept from the global router
set eco_hold_margin 5
set eco_power_margin {}                  ;# ps of setup slack kept by power recovery in the ECO stage, none if empty
set sram_hold_target 20                  ;# ps at FF on the SRAM inputs: release 1.1's +17.0 and 3 ps for extraction
set sram_hold_buffer BUFx2_ASAP7_75t_R
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}                                       ;# each flavour, since a gap takes its neighbours' implant
