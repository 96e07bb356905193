# TARGETS
# The sb_llr paths keep 300 ps at the slow corner for the next change at the outputs, from
# any start point: the output flops, and the LLR_NEG flop through the sign select.
set slack_floor $::env(SLACK_FLOOR)     ;# ps at the slow corner
set register_pattern $::env(START)      ;# start points allowed
set port_pattern {sb_llr[*]}
set path_count 12

source [file join [file dirname [info script]] read_layout.tcl]

set failures 0
proc check {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

# OUTPUT PATHS
# The worst path into each port, which must start at one of the allowed start points.
set ports [get_ports $port_pattern]
check [expr {[llength $ports] == $path_count}] "[llength $ports] ports match $port_pattern ($path_count expected)"
puts [format "%-12s %-40s %10s" port "start point" "slack ps"]
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    set path [lindex [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1] 0]
    if {$path eq ""} {
        check 0 "no timed path into $port"
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    puts [format "%-12s %-40s %10.1f" $port $start $slack]
    check [string match $register_pattern $start] "$port starts at $register_pattern"
    check [expr {$slack >= $slack_floor}] [format "%s setup slack %.1f ps (at least %.1f ps)" $port $slack $slack_floor]
}

puts [expr {$failures ? "$failures failed" : "output paths met at $::env(CORNER)"}]
exit [expr {$failures ? 1 : 0}]
