# Timing report of the final layout for one mode and one corner, for the PHY top.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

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
