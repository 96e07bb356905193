# FLOORPLAN
# The core is the PHY's slot, not a figure derived from the netlist: release 1.3's core of
# 3,072 sites by 384 rows (165.888 x 103.68 um), which its netlist filled to 46.04%, inside a
# die of 170.208 x 108.00 um. A new netlist is laid out in the same core, so that the die, the
# pins, the SRAM places and the grid stay; the floorplan reports the utilization that results.
set core_sites 3072                     ;# 0.054 um sites, east-west
set core_rows 384                       ;# 0.27 um rows, 48 groups of eight
set core_row_group 8                    ;# the core height is a multiple of this many rows, 45 M4 tracks
set core_aspect 1.6                     ;# width over height, long side east-west
# Band widths are proportions, west to east, from the unit areas at even density in the
# specification's floorplan. Each band gets its share of the core width, and the macro band
# is widened to fit four SRAMs with their pin channels if its share falls short.
set band_axis x
set band_plan {west 12 acs 58 macros 55 east 58}
set macro_rows_north {u_sram_dec_a u_sram_dlo_a u_sram_dhi_a u_sram_sym_a}
set macro_rows_south {u_sram_dec_b u_sram_dlo_b u_sram_dhi_b u_sram_sym_b}

# PINS
set pin_plan pins.txt                   ;# in flow/: the slot's pins, from release 1.3's hand-off LEF
set pin_edges {
    west {sym_*}
    east {sb_*}
    north {s_axi_*}
    south {clk_core clk_axi rst_core_n rst_axi_n scan_en scan_in* scan_out*}
}

# PLACEMENT
set placement_guides {
    u_input             {west full}
    u_front_end         {west full}
    u_branch_metrics    {west full}
    u_acs_array         {acs full}
    u_best_state        {macros middle}
    u_port_a.u_schedule {macros middle}
    u_port_b.u_schedule {macros middle}
    u_csr               {macros middle}
    u_counters          {macros middle}
    u_port_a            {east north}
    u_port_b            {east south}
}

# SPARE CELLS
# 15 groups on a grid of 5 columns by 3 rows, 1 in an SRAM channel, 5 at the output register
# and 2 at the CSRs.
set spare_grid {5 3}                    ;# columns, rows
set spare_groups 23
set spare_dense_groups {
    u_output.sb_llr* 5 {} west
    u_csr.* 2 clk_axi west
}                                       ;# register pattern, groups, clock port of their flops, side
