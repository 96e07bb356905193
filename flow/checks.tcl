proc flow_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# CONSTRAINTS
# Object queries stop the flow when a pattern matches nothing, so that a constraint that
# names a lost port or cell cannot pass silently while the SDC is read.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                flow_fail "QUERY $args matches nothing in [info script]"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$status} {
        flow_fail "reading $file: $message"
    }
}

# Once port delays count from a register's clock pin, the router's check_setup also lists
# inputs that drive nothing (unread AXI bits) as unconstrained endpoints. Those lines are
# dropped; every other line fails the flow.
proc check_constraints {report} {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
    set handle [open $report]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set unread {}
    foreach port [all_inputs] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend unread [get_full_name $port]
        }
    }
    set gaps {}
    foreach line $lines {
        set name [string trim $line]
        if {$name in $unread || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} continue
        lappend gaps $line
    }
    set dropped [expr {[llength $lines] - [llength $gaps]}]
    if {[llength $gaps] && $dropped} {
        lappend gaps "(and $dropped lines on inputs that drive nothing)"
    }
    if {[llength $gaps] && [join $gaps] ne ""} {
        puts [join $gaps \n]
        flow_fail "check_setup found gaps in the constraints, listed in $report"
    }
}

# MACROS
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ne $::macro_orientation} {
            flow_fail "macro $name is turned [$inst getOrient], not $::macro_orientation"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        foreach other $placed {
            lassign $other other_name other_box
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                flow_fail "macros $name and $other_name overlap"
            }
        }
        lappend placed [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    if {![llength $placed]} {
        flow_fail "no macro found"
    }
    puts "Macros: [llength $placed] placed, inside the core and apart"
}

# SUPPLIES
proc check_supplies {report_dir args} {
    set block [ord::get_db_block]
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        flow_fail "$open_pins supply pins are not on their supply net"
    }
    foreach net {VDD VSS} {
        set errors $report_dir/grid_$net.rpt
        file delete $errors
        if {[catch {check_power_grid -net $net -error_file $errors {*}$args} message]} {
            flow_fail "grid of $net: $message"
        }
        if {[file exists $errors]} {
            flow_fail "grid of $net is broken, see $errors"
        }
    }
    puts "Supplies: every supply pin is on its net, and both grids are whole"
}
