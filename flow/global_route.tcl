source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_stage global_route_first

# REPAIR ON ROUTES
# scan_en is held constant in both modes, and the router's timer then sees no slew on its
# buffer tree, which sign-off still holds to the slew limit. The case is lifted while
# repair_design runs.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
read_constraints
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# ANTENNAS
repair_antennas
check_antennas -report_file $build/reports/antenna_global_route.rpt
estimate_parasitics -global_routing

# CHECKS
check_placement -verbose
check_supplies $build/reports
check_constraints $build/reports/global_route_check_setup.txt
report_stage global_route

save_stage global_route
