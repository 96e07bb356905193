# SUPPLY FEED POINTS
# The block is fed from bumps above it, on a grid of feed_pitch for each rail, with the
# ground grid offset by half a pitch. Each point lands on the nearest M9 strap of its net.
# The list is written in the sign-off configuration's form.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
}]
lassign $core_box left bottom right top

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
    set columns [expr {max(1, int(floor(($right - $left) / $feed_pitch)))}]
    set rows [expr {max(1, int(floor(($top - $bottom) / $feed_pitch)))}]
    set x_start [expr {$left + ($right - $left - ($columns - 1) * $feed_pitch) / 2 + $shift * $feed_pitch}]
    set y_start [expr {$bottom + ($top - $bottom - ($rows - 1) * $feed_pitch) / 2 + $shift * $feed_pitch}]
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {min($x_start + $column * $feed_pitch, $right)}]
        set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs([lindex $strap 0] - $x)}] {*}$strap
        }]] 0]
        lassign $nearest distance strap_x strap_low strap_high
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {min(max($y_start + $row * $feed_pitch, $strap_low), $strap_high)}]
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
set handle [open $build/floorplan/feed_points.toml w]
puts $handle [join $lines \n]
close $handle
puts "Feed points: [join $lines \n]"
