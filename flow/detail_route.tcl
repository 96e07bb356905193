source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage global_route

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "Router violations: [detailed_route_num_drvs]"

# The database and the DEF are written before extraction, which drops the router's patches.
save_stage route

# TIMING ON THE ROUTED WIRES
read_extracted $build/route/$top.spef
report_stage route
