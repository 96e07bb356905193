set mode $::env(MODE)
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]

# Routed lengths by net, from scripts/net_lengths.py on the same DEF
set net_length [dict create]
set handle [open $::env(NET_LENGTHS)]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name length
    dict set net_length $name $length
}
close $handle
if {![dict size $net_length]} {
    fail "no net lengths in $::env(NET_LENGTHS)"
}

# The database keeps the brackets of bus and array names escaped, as the DEF has them.
proc sta_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    string map {[ \\[ ] \\]} $name
}

proc sta_pin {iterm} {
    get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc latest_arrival {pin} {
    set arrivals {}
    foreach key {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $key]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    tcl::mathfunc::max {*}$arrivals
}

# REGISTERS
set groups {
    state  {^u_acs_array\.g_butterfly\\?\[\d\\?\]\.g_state\\?\[\d\\?\]\.u_unit\.metric\\?\[\d+\\?\]}
    branch {^u_branch_metrics\.g_copy\\?\[\d\\?\]\.copy\\?\[\d+\\?\]}
}
set registers [dict create state {} branch {} survivor {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict for {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict lappend registers $group $inst
        }
    }
    if {[regexp {^u_acs_array\..*\.u_unit\.survivor\\?\[\d+\\?\]} $name]} {
        dict lappend registers survivor $inst
    }
}

# FAN-OUT TREES
# A load that is a buffer or an inverter passes the tree on to its output net.
proc walk_tree {register} {
    set queue [list [[$register findITerm QN] getNet]]
    set length 0
    set buffers 0
    set loads {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set name [$net getName]
        if {![dict exists $::net_length $name] || [dict get $::net_length $name] == 0} {
            return [list "" 0 {} $name]
        }
        set length [expr {$length + [dict get $::net_length $name]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                incr buffers
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    list $length $buffers $loads ""
}

# The net figures are those of the layout, taken with the functional constraints. In shift
# mode scan_en holds every clock gate's test enable at 1, and the timer then passes no edge
# through the gates, so the gated metric registers have no clock arrival there.
set groups [expr {$mode eq "func" ? {state branch} : {}}]
if {$mode ne "func"} {
    puts "$mode mode: metric nets are reported in the functional mode, since the timer passes no clock edge through a gate whose test enable is held at 1"
}
foreach group $groups {
    set rows {}
    set drivers [dict create]
    foreach register [dict get $registers $group] {
        lassign [walk_tree $register] length buffers loads unrouted
        if {$unrouted ne ""} {
            fail "$group: net $unrouted of [$register getName] has no routed wire"
            continue
        }
        set start [get_property [sta_pin [$register findITerm CLK]] arrival_max_rise]
        set end ""
        foreach load $loads {
            set arrival [latest_arrival [sta_pin $load]]
            if {$arrival ne "" && ($end eq "" || $arrival > $end)} {
                set end $arrival
            }
        }
        if {$start eq "" || $end eq ""} {
            fail "$group: no arrival at [$register getName] or its loads"
            continue
        }
        dict incr drivers [[$register getMaster] getName]
        lappend rows [list [$register getName] $length $buffers [llength $loads] [expr {$end - $start}]]
    }
    if {![llength $rows]} {
        fail "$group: no register found"
        continue
    }
    set lengths [lmap row $rows {lindex $row 1}]
    set delays [lmap row $rows {lindex $row 4}]
    set buffer_counts [lmap row $rows {lindex $row 2}]
    puts [format "%s metric nets: %d registers, length %.1f to %.1f um (mean %.1f), %d to %d buffers, stage delay %.1f to %.1f ps (mean %.1f)" \
        $group [llength $rows] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
        [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] \
        [tcl::mathfunc::min {*}$buffer_counts] [tcl::mathfunc::max {*}$buffer_counts] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
        [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]]
    puts "  drivers: [join [lmap {master count} $drivers {list $master $count}] {, }]"
    puts [format "  %-58s %9s %7s %5s %9s" register "length um" buffers loads "delay ps"]
    foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 4] {
        puts [format "  %-58s %9.1f %7d %5d %9.1f" {*}$row]
    }
}

# RECURSION SLACK
# The loop runs from the metric registers through the pair compare to the survivor
# registers, and from there through the final select back to the metric registers.
proc pins_of {insts pin} {
    lmap inst $insts {sta_pin [$inst findITerm $pin]}
}
set metric_clocks [pins_of [dict get $registers state] CLK]
set metric_inputs [pins_of [dict get $registers state] D]
set survivor_clocks [pins_of [dict get $registers survivor] CLK]
set survivor_inputs [pins_of [dict get $registers survivor] D]
set branch_clocks [pins_of [dict get $registers branch] CLK]
if {![llength [dict get $registers survivor]]} {
    fail "no survivor register found"
}
foreach {label from to} [list \
    "metric to survivor" $metric_clocks $survivor_inputs \
    "survivor to metric" $survivor_clocks $metric_inputs \
    "branch metric to survivor" $branch_clocks $survivor_inputs] {
    set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    # Shift mode holds scan_en high, which leaves the functional inputs untimed.
    if {![llength $path]} {
        puts [format "%s recursion %-26s no timed path in this mode" $mode $label]
        if {$mode eq "func"} {
            fail "no timed path from $label in functional mode"
        }
        continue
    }
    puts [format "%s recursion %-26s worst setup slack %.1f ps, %s to %s" $mode $label \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

if {$failures} {
    puts "$failures failed"
    exit 1
}
