source [file join [file dirname [info script]] read_layout.tcl]

# CONSTRAINTS
# One session of each mode also writes that mode's constraints as read on the routed block.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -no_timestamp $::env(SDC_OUT)
}

puts "Timing of tcd, mode $::env(MODE), corner $::env(CORNER), with the extracted parasitics"
puts ""
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts ""
puts "SETUP, WORST ENDPOINTS"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "SETUP, WORST PATH"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "HOLD, WORST ENDPOINTS"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "HOLD, WORST PATH"
report_checks -path_delay min -fields {slew cap fanout} -digits 1
puts "LIMITS"
report_check_types -max_slew -max_capacitance -max_fanout -violators
