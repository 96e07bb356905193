source [file join [file dirname [info script]] setup.tcl]

load_stage global_place

# SPARE CELLS
source $flow_dir/spares.tcl

# DRIVES
estimate_parasitics -placement
repair_design -case_ports

# LEGAL PLACEMENT AND TIMING
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# CHECKS
check_placement -verbose
check_macros
check_supplies $build/reports
check_constraints $build/reports/place_check_setup.txt
report_stage place

save_stage place
write_verilog -remove_cells $tap_master $build/place/$top.v
