# SUPPLY FEED POINTS
# The block is fed from bumps above it, on a grid of feed_pitch for each rail, centred on
# the core, with the ground grid offset by half a pitch both ways. Each bump that lands
# over the core sits on a square pad of feed_pad, which joins every M9 strap of its net
# that runs under it along the whole width of the pad. The pad's vias are modelled as
# points every feed_step along those straps; a pad that covers no strap feeds the
# nearest one at its centre. The list is written in the sign-off configuration's form.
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
    set half [expr {$feed_pad / 2.0}]
    foreach x [grid_positions $left $right $feed_pitch $shift] {
        set covered [lmap strap $straps {
            if {abs([lindex $strap 0] - $x) > $half} continue
            set strap
        }]
        if {![llength $covered]} {
            set covered [list [lrange [lindex [lsort -real -index 0 [lmap strap $straps {
                list [expr {abs([lindex $strap 0] - $x)}] {*}$strap
            }]] 0] 1 end]]
        }
        foreach y [grid_positions $bottom $top $feed_pitch $shift] {
            foreach strap $covered {
                lassign $strap strap_x strap_low strap_high
                set taken {}
                for {set offset -$half} {$offset <= $half} {set offset [expr {$offset + $feed_step}]} {
                    set point_y [expr {min(max($y + $offset, $strap_low), $strap_high)}]
                    set point [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    if {$point ni $taken} {
                        lappend taken $point
                        lappend points $point
                    }
                }
            }
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
}
set handle [open $build/floorplan/feed_points.toml w]
puts $handle [join $lines \n]
close $handle
puts "Feed points: [join $lines \n]"
