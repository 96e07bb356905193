source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage eco

# FILL
# Every row is filled and the taps stay. Decap cells are left out, since after routing
# they can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $build/reports

# FINAL VIEWS FOR SIGN-OFF
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final/$top.v
write_sdc $build/final/$top.sdc

# TIMING ON THE ROUTED WIRES
read_extracted $build/final/$top.spef
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt
