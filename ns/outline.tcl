# FLOORPLAN
# The core is the PHY's north-south slot: release 2.0's core with its sides swapped and
# rounded down to whole sites and rows, 1,920 sites by 614 rows (103.68 x 165.78 um) inside a
# die of 108.00 x 170.10 um. It is given here and not derived from the netlist.
set core_sites 1920                     ;# 0.054 um sites, east-west
set core_rows 614                       ;# 0.27 um rows, north-south
# No SRAM row stands flush with the north core edge, so the height need not be a whole number
# of eight-row groups.
set core_row_group 1
set core_aspect 0.625                   ;# width over height, long side north-south
# Band heights in um, north to south: each band keeps its release 2.0 area, and the macro band
# is the two SRAM rows with a halo of each between them. They add up to the core height.
set band_axis y
set band_plan {front 10.533 acs 50.895 macros 69.36 ports 34.992}
set macro_rows_north {u_sram_dec_a u_sram_dlo_a u_sram_dec_b u_sram_dlo_b}
set macro_rows_south {u_sram_dhi_a u_sram_sym_a u_sram_dhi_b u_sram_sym_b}

# PINS
# Release 2.0's plan turned a quarter clockwise, so that each edge keeps the order of the
# matching east-west edge.
set pin_plan pins.txt                   ;# in ns/, written by scripts/lef_pins.py turn
set pin_edges {
    north {sym_*}
    south {sb_*}
    east {s_axi_*}
    west {clk_core clk_axi rst_core_n rst_axi_n scan_en scan_in* scan_out*}
}

# PLACEMENT
# The shared logic starts in the strips beside the SRAM rows, the CSRs and counters in the east
# strip, level with the AXI pins.
set placement_guides {
    u_input             {front full}
    u_front_end         {front full}
    u_branch_metrics    {front full}
    u_acs_array         {acs full}
    u_best_state        {macros sides}
    u_port_a.u_schedule {macros sides}
    u_port_b.u_schedule {macros sides}
    u_csr               {macros east_side}
    u_counters          {macros east_side}
    u_port_a            {ports west}
    u_port_b            {ports east}
}

# SPARE CELLS
# 15 groups on a grid of 3 columns by 5 rows, 5 at the output register and 2 at the CSRs. The
# grid points that fall on SRAMs move into the pin channels, and no row position is left out
# of reach, so no channel group is added.
set spare_grid {3 5}                    ;# columns, rows
set spare_groups 22
set spare_dense_groups {
    u_output.sb_llr* 5 {} north
    u_csr.* 2 clk_axi west
}                                       ;# register pattern, groups, clock port of their flops, side

# POWER
# The tall outline spreads the ports' logic along the SRAM columns, and its placement carried
# about 250 more timing buffers than release 2.0's. The placer therefore packs to 70% rather
# than 60%, and the ECO stage gives the setup slack beyond 30 ps on the routed wires to smaller
# cells and slower thresholds. Release 2.0's layout stays as released, so its settings keep
# the defaults.
set place_density 0.70
set eco_power_margin 30
