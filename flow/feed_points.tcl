# SUPPLY FEED POINTS
# The block is fed from bumps above it, on a grid of feed_pitch for each rail, centred on
# the core, with the ground grid offset by half a pitch both ways. Every bump of either
# grid that lands over the core feeds the nearest M9 strap of its net. The list is written
# in the sign-off configuration's form.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]
lassign $core_box left bottom right top

proc grid_positions {low high pitch shift} {
    set centre [expr {($low + $high) / 2 + $shift * $pitch}]
    set first [expr {$centre - floor(($centre - $low) / $pitch) * $pitch}]
    set positions {}
    for {set value $first} {$value <= $high} {set value [expr {$value + $pitch}]} {
        lappend positions $value
    }
    return $positions
}

set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $straps]} {
        flow_fail "no M9 strap on $net"
    }
    set points {}
    foreach x [grid_positions $left $right $feed_pitch $shift] {
        set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs([lindex $strap 0] - $x)}] {*}$strap
        }]] 0]
        lassign $nearest distance strap_x strap_low strap_high
        foreach y [grid_positions $bottom $top $feed_pitch $shift] {
            set y [expr {min(max($y, $strap_low), $strap_high)}]
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
set handle [open $build/floorplan/feed_points.toml w]
puts $handle [join $lines \n]
close $handle
puts "Feed points: [join $lines \n]"
