# SPARE CELLS
# Groups of one mix stand on a regular grid over the standard-cell area, and denser groups
# beside the output register and the CSR registers. A grid point that falls on an SRAM moves
# to the nearest row position outside it. Inputs are tied to the group's own tie cell, and
# outputs are left open. Spare flops keep a clock: their clock pins join the clock net of
# the nearest listed register group before the tree, so that the builder connects them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set reach [expr {round($spare_reach * $dbu)}]

# FREE ROW POSITIONS
# Row segments stop a halo short of each SRAM, so the rows give the places where a group can
# stand. Each row is sampled at every micron.
set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
        lappend samples [list $x $y]
    }
}
if {![llength $samples]} {
    flow_fail "no rows for the spare groups"
}

proc nearest_sample {x y} {
    set best {}
    foreach sample $::samples {
        lassign $sample sample_x sample_y
        set distance [expr {max(abs($sample_x - $x), abs($sample_y - $y))}]
        if {![llength $best] || $distance < [lindex $best 2]} {
            set best [list $sample_x $sample_y $distance]
        }
    }
    lrange $best 0 1
}

# GROUP PLACES
# The grid pitch is at most twice the reach, so every row position lies within the reach
# of a grid point in x and in y.
lassign $core_box core_left core_bottom core_right core_top
set columns [expr {int(ceil(double($core_right - $core_left) / (2 * $reach)))}]
set rows [expr {int(ceil(double($core_top - $core_bottom) / (2 * $reach)))}]
set pitch_x [expr {double($core_right - $core_left) / $columns}]
set pitch_y [expr {double($core_top - $core_bottom) / $rows}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($core_left + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($core_bottom + ($row + 0.5) * $pitch_y)}]
        lappend places [list grid {*}[nearest_sample $x $y] {}]
    }
}

# A grid point moved off an SRAM can leave row positions in the SRAMs' channels beyond
# reach, so each such position gets a group of its own until none is left.
proc uncovered {places} {
    foreach sample $::samples {
        lassign $sample x y
        set covered 0
        foreach place $places {
            lassign $place kind place_x place_y
            if {abs($place_x - $x) <= $::reach && abs($place_y - $y) <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return $sample
        }
    }
    return {}
}
while {[llength [set sample [uncovered $places]]]} {
    lappend places [list cover {*}$sample {}]
}

# Denser groups stand on the given side of each listed register group's centre, in a column
# west of it or in a row north of it. Their flops take the clock port that is named, if any.
foreach {pattern count clock side} $spare_dense_groups {
    set x 0.0
    set y 0.0
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
        incr found
    }
    if {!$found} {
        flow_fail "no register matches $pattern for its spare groups"
    }
    if {$side eq "west"} {
        set x [expr {round($x / $found - $spare_dense_offset * $dbu)}]
        set y [expr {$y / $found}]
        for {set index 0} {$index < $count} {incr index} {
            set place_y [expr {round($y + ($index - ($count - 1) / 2.0) * $spare_dense_pitch * $dbu)}]
            lappend places [list $pattern {*}[nearest_sample $x $place_y] $clock]
        }
    } elseif {$side eq "north"} {
        set x [expr {$x / $found}]
        set y [expr {round($y / $found + $spare_dense_offset * $dbu)}]
        for {set index 0} {$index < $count} {incr index} {
            set place_x [expr {round($x + ($index - ($count - 1) / 2.0) * $spare_dense_pitch * $dbu)}]
            lappend places [list $pattern {*}[nearest_sample $place_x $y] $clock]
        }
    } else {
        flow_fail "spare groups of $pattern stand west or north of their registers, not $side"
    }
}

# CLOCKS OF THE SPARE FLOPS
# Elsewhere a flop takes the output net of the nearest clock gate of spare_clock_gates,
# found by the centre of the registers behind it.
set clock_groups {}
foreach pattern $spare_clock_gates {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            flow_fail "[$inst getName] drives no net for the spare flops"
        }
        set x 0.0
        set y 0.0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr loads
        }
        if {$loads} {
            lappend clock_groups [list $net [expr {$x / $loads}] [expr {$y / $loads}]]
        }
    }
}
if {![llength $clock_groups]} {
    flow_fail "no clock net for the spare flops"
}

proc nearest_clock {x y} {
    set best {}
    foreach entry $::clock_groups {
        lassign $entry net net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    return $best
}

# GROUPS
# The cells of a group start at its place and are legalized with the rest. The mix is a
# list of kind, cell and count.
set spare_cells {}
set spare_nets {}
set group 0
foreach place $places {
    lassign $place kind x y clock
    set name [format "%s%02d" $spare_prefix $group]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_cell] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {role cell count} $spare_mix {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            flow_fail "no cell $cell for the spares"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${role}_$index]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK" && $clock ne ""} {
                    set net [[$block findBTerm $clock] getNet]
                    $iterm connect $net
                    puts "Spare flop [$inst getName] on [$net getName]"
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lassign [nearest_clock $x $y] net distance
                    $iterm connect $net
                    puts [format "Spare flop %s on %s, %.1f um from its registers' centre" \
                        [$inst getName] [$net getName] [expr {$distance / double($dbu)}]]
                } else {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
    }
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {($offset + [[$inst getMaster] getWidth]) % (4 * $dbu)}]
    }
    lappend spare_cells {*}$cells
    lappend spare_nets $low
    puts [format "Spare group %s (%s) at %.2f %.2f um" $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr group
}

# SUPPLIES, THEN DONT_TOUCH
# The supply connection passes over dont_touch cells, so it comes first. The flops stay
# free, since the tree builder must connect their clock pins.
global_connect
foreach inst $spare_cells {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "Spare cells: $group groups, [llength $spare_cells] cells"
