source [file join [file dirname [info script]] setup.tcl]

load_stage place

source $flow_dir/gate_centres.tcl
source $flow_dir/scan_order.tcl

# SRAM CLOCK GATES
# Each SRAM clock pin is driven by a clock gate of its own. The gates are taken off clk_core
# while the trees are built, since the tree builder would balance the SRAM pins behind them
# with the registers and lose the lead. Both gates of an SRAM are placed beside its clock
# pins and fed from one buffer, which is tapped from the register tree further down. They
# drive the SRAM pins directly, so they get a stronger cell than the wrapper's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_buffers {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set name [$inst getName]
    set clock_net [odb::dbNet_create $block "$name.clock"]
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set x [expr {$pin_x - round($macro_halo * $dbu)}]
    set y [expr {$core_bottom + ($pin_y - $core_bottom) / $row_height * $row_height}]
    foreach pin {rclk wclk} row {0 -1} {
        set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            flow_fail "$name/$pin is not driven by a clock gate"
        }
        set gate [$driver getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        set input [$gate findITerm CLK]
        $input disconnect
        $input connect $clock_net
        $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] [expr {$y + $row * $row_height}]
        $gate setPlacementStatus PLACED
        lappend sram_gates [$gate getName]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffers end]] "$name.clock_buffer"]
    [$buffer findITerm Y] connect $clock_net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] [expr {$y + $row_height}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers $buffer
}
global_connect

# TREES
# Both trees start at the south-edge pins. The builder delays the shorter clk_axi tree to
# end with clk_core, because paths between the two clocks are timed as synchronous.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts

# CLOCK ARRIVALS
# A register's arrival is taken midway between its early and late arrival at one corner.
# Clock gates, SRAMs and spare flops are left out of a clock's register mean.
set ::clock_tree_built 1
estimate_parasitics -placement
source $flow_dir/clock_repair.tcl

proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival_at $pin $corner]}]
    }
    expr {$total / [llength $pins]}
}

proc register_mean_arrival {clock corner} {
    mean_arrival [register_clock_pins $clock] $corner
}

# Earliest and latest register arrival of a clock, by the placement estimate
proc register_spread {clock corner} {
    set arrivals [lmap pin [register_clock_pins $clock] {clock_arrival_at $pin $corner}]
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# LEAF SIZES
# The builder drives every leaf with a BUFx12f, the cell of its list. A leaf here is a buffer
# whose loads are all register clock pins. Buffers that feed clock gates keep their cell,
# since the builder balanced the gates' branches with it. A smaller cell is slower, and
# leaves sized on slew alone fell up to 27 ps behind the rest, so the leaves are sized
# toward one common arrival: each takes the first cell of clock_leaf_buffers that meets
# clock_leaf_slew at the slow corner and brings its registers' mean within
# clock_leaf_balance of that arrival and within the builder's own range of leaf means, or
# else keeps its cell. No leaf may take its registers out of a window of clock_skew_aim that
# ends at the latest register, since no leaf cell can bring that one earlier, and a leaf
# that starts before the window is slowed into it. The common arrival is the one that saves
# the most clock energy under load, from each cell's energy an edge: a leaf behind one of
# clock_quiet_gates passes few edges and counts a hundredth. A trial moves a leaf's registers
# by the change of its own delay, since its wires stay as they were, so trials need no new
# estimate and no arrival.
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

proc leaf_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            return {}
        }
        lappend pins [get_pins [$inst getName]/CLK]
    }
    return $pins
}

proc leaf_delay {name} {
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    get_property $edge delay_max_rise
}

proc leaf_weight {inst} {
    set gate [leaf_gate $inst]
    foreach pattern $::clock_quiet_gates {
        if {[string match $pattern $gate]} {
            return 0.01
        }
    }
    return 1.0
}

# The clk_axi leaves keep their cells: that tree is trimmed against clk_core further down.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set registers [leaf_registers [[$inst findITerm Y] getNet]]
    if {[llength $registers] && "clk_core" in [lmap clock [get_property [lindex $registers 0] clocks] {get_name $clock}]} {
        lappend leaves [list $inst $registers]
    }
}
set register_mean [register_mean_arrival clk_core slow]
set leaf_offsets {}
set leaf_spreads {}
foreach leaf $leaves {
    set arrivals [lmap pin [lindex $leaf 1] {clock_arrival_at $pin slow}]
    lappend leaf_offsets [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals] - $register_mean}]
    lappend leaf_spreads [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign [register_spread clk_core slow] skew_early skew_late
set skew_low [expr {$skew_late - $clock_skew_aim}]
puts [format "Register skew estimate before leaf sizing: clk_core %.1f ps at the slow corner, window %.1f to %.1f ps" \
    [expr {$skew_late - $skew_early}] $skew_low $skew_late]

# Each leaf's choices: the cells that meet the slew, with the offset that each gives.
set leaf_choices {}
foreach leaf $leaves before $leaf_offsets spread $leaf_spreads {
    set inst [lindex $leaf 0]
    set net [[$inst findITerm Y] getNet]
    set builder_cell [$inst getMaster]
    set builder_delay [leaf_delay [$inst getName]]
    set choices {}
    foreach size $clock_leaf_buffers {
        $inst swapMaster [[ord::get_db] findMaster $size]
        if {[leaf_slew $net] <= $clock_leaf_slew} {
            lappend choices $size [expr {$before + [leaf_delay [$inst getName]] - $builder_delay}]
        }
    }
    $inst swapMaster $builder_cell
    lappend leaf_choices [list [$builder_cell getName] $before $choices [leaf_weight $inst] {*}$spread]
}

set leaf_low [tcl::mathfunc::min {*}$leaf_offsets]
set leaf_high [tcl::mathfunc::max {*}$leaf_offsets]
proc in_window {early late shift} {
    expr {$early + $shift >= $::skew_low - 0.05 && $late + $shift <= $::skew_late + 0.05}
}

# A leaf whose registers arrive before the window takes the cheapest cell that brings them into
# it, or else the slowest that keeps them inside its end, whatever the common arrival.
proc sized_leaves {target} {
    set sizes {}
    set saved 0.0
    foreach entry $::leaf_choices {
        lassign $entry builder_cell before choices weight early late
        set size $builder_cell
        set balanced 0
        foreach {choice offset} $choices {
            if {abs($offset - $target) <= $::clock_leaf_balance && $offset >= $::leaf_low && $offset <= $::leaf_high
                    && [in_window $early $late [expr {$offset - $before}]]} {
                set size $choice
                set balanced 1
                break
            }
        }
        if {!$balanced && ![in_window $early $late 0.0]} {
            set latest -1e9
            foreach {choice offset} $choices {
                set shift [expr {$offset - $before}]
                if {[in_window $early $late $shift]} {
                    set size $choice
                    break
                }
                if {$late + $shift <= $::skew_late + 0.05 && $shift > $latest} {
                    set size $choice
                    set latest $shift
                }
            }
        }
        lappend sizes $size
        set saved [expr {$saved + $weight * ([dict get $::clock_leaf_energy $builder_cell] - [dict get $::clock_leaf_energy $size])}]
    }
    list $saved $sizes
}

set best {}
for {set step -20} {$step <= 40} {incr step} {
    set target [expr {$step * 0.5}]
    lassign [sized_leaves $target] saved sizes
    if {![llength $best] || $saved > [lindex $best 1]} {
        set best [list $target $saved $sizes]
    }
}
lassign $best leaf_target saved sizes
set leaf_sizes [dict create]
foreach leaf $leaves size $sizes {
    [lindex $leaf 0] swapMaster [[ord::get_db] findMaster $size]
    dict incr leaf_sizes $size
}
estimate_parasitics -placement
puts [format "Leaf buffers sized toward %+.1f ps from the register mean: %s" $leaf_target \
    [join [lmap {size count} $leaf_sizes {list $count $size}] {, }]]
set register_mean [register_mean_arrival clk_core slow]
set sized_offsets [lmap leaf $leaves {
    expr {[mean_arrival [lindex $leaf 1] slow] - $register_mean}
}]
puts [format "Leaf offsets from the register mean: %.1f to %.1f ps before sizing, %.1f to %.1f ps after" \
    [tcl::mathfunc::min {*}$leaf_offsets] [tcl::mathfunc::max {*}$leaf_offsets] \
    [tcl::mathfunc::min {*}$sized_offsets] [tcl::mathfunc::max {*}$sized_offsets]]
lassign [register_spread clk_core slow] early late
puts [format "Register skew estimate after leaf sizing: clk_core %.1f ps at the slow corner" [expr {$late - $early}]]
foreach leaf $leaves before $leaf_offsets after $sized_offsets {
    if {abs($before) > 10.0 || abs($after) > 10.0} {
        set inst [lindex $leaf 0]
        puts [format "  leaf %s, %d registers, %s: %+.1f ps before sizing, %+.1f ps after" [$inst getName] \
            [llength [lindex $leaf 1]] [[$inst getMaster] getName] $before $after]
    }
}

# SRAM TAPS
# Each SRAM buffer is fed from a clk_core tree net near it, and sized, so that its clock
# pins come nearest to sram_clock_lead ahead of the registers' mean arrival at the slow
# corner. Nets whose pins all lie far from the SRAM are left out, since a long tap would
# slow their own sinks.
proc sram_arrival {sram} {
    expr {([clock_arrival_at [get_pins $sram/rclk]] + [clock_arrival_at [get_pins $sram/wclk]]) / 2}
}

set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    if {![string match *clk_core [$net getName]]} continue
    set box [$net getTermBBox]
    lappend tree_nets [list $net [clock_arrival_at [get_pins [[$driver getInst] getName]/Y]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# The taps load the tree and move the registers' mean a little, so the choice is made a
# second time against the new mean.
set reach [expr {round($sram_tap_reach * $dbu)}]
foreach round {1 2} {
    set sram_target [expr {[register_mean_arrival clk_core slow] - $sram_clock_lead}]
    puts [format "SRAM clock target %.1f ps at the slow corner, round %d" $sram_target $round]
    foreach buffer $sram_buffers {
        set input [$buffer findITerm A]
        $input disconnect
        set sram [string map {.clock_buffer {}} [$buffer getName]]
        lassign [$buffer getLocation] buffer_x buffer_y
        set nearby {}
        foreach entry $tree_nets {
            lassign $entry net arrival box
            lassign $box box_left box_bottom box_right box_top
            set distance [expr {max(0, $box_left - $buffer_x, $buffer_x - $box_right)
                                + max(0, $box_bottom - $buffer_y, $buffer_y - $box_top)}]
            if {$arrival < $sram_target - 60 && $distance <= $reach} {  ;# buffer and gate add 60 ps or more
                lappend nearby [list $net $distance]
            }
        }
        set best {}
        foreach entry [lsort -integer -index 1 $nearby] {
            set net [lindex $entry 0]
            $input connect $net
            foreach size $sram_clock_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                estimate_parasitics -placement
                set error [expr {abs([sram_arrival $sram] - $sram_target)}]
                if {![llength $best] || $error < [lindex $best 2] - 1.0} {
                    set best [list $net $size $error]
                }
            }
            $input disconnect
        }
        if {![llength $best]} {
            flow_fail "no clk_core tree net within $sram_tap_reach um to feed [$buffer getName]"
        }
        lassign $best net size
        $input connect $net
        $buffer swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -placement
}
foreach cell [concat [lmap buffer $sram_buffers {$buffer getName}] $sram_gates] {
    set_dont_touch [get_cells $cell]
}
estimate_parasitics -placement
set core_mean [register_mean_arrival clk_core slow]
foreach buffer $sram_buffers {
    set sram [string map {.clock_buffer {}} [$buffer getName]]
    set arrival [sram_arrival $sram]
    puts [format "SRAM clock %s by %s from %s at %.1f ps, %.1f ps ahead of the registers" $sram \
        [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName] $arrival \
        [expr {$core_mean - $arrival}]]
}

# CLOCK BALANCE
# The SRAM taps load the clk_core tree and move its registers later than the tree builder
# left them, so clk_axi gets trim buffers at its root. Buffers are added one at a time,
# each of the size that brings the two clocks' mean register arrivals closest at both
# corners, until another one would not bring them closer.
set core_means [lmap corner {slow fast} { register_mean_arrival clk_core $corner }]
proc clock_offsets {core_means} {
    lmap corner {slow fast} core $core_means {
        expr {$core - [register_mean_arrival clk_axi $corner]}
    }
}
proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}
set worst [worst_offset [clock_offsets $core_means]]
set trims {}
set trim_cells {}
while {[llength $trims] < $clock_trim_limit && [tcl::mathfunc::min {*}[clock_offsets $core_means]] > 0} {
    set root_net [get_nets -of_objects [get_ports clk_axi]]
    set trim [insert_buffer -net $root_net -buffer_cell [lindex $clock_trim_buffers 0] \
        -buffer_name clk_axi_trim -net_name clk_axi_trimmed]
    set trim [$block findInst [get_full_name $trim]]
    set best {}
    foreach size $clock_trim_buffers {
        $trim swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set trial [worst_offset [clock_offsets $core_means]]
        if {![llength $best] || $trial < [lindex $best 1]} {
            set best [list $size $trial]
        }
    }
    lassign $best size trial
    if {$trial >= $worst} {
        # Take the buffer out again: its loads go back onto its input net.
        set input_net [[$trim findITerm A] getNet]
        set output_net [[$trim findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $trim} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        break
    }
    $trim swapMaster [[ord::get_db] findMaster $size]
    lappend trims $size
    lappend trim_cells [$trim getName]
    set worst $trial
}
# The trims are kept from repair only now, since a trial buffer that is taken out again
# moves the trim below it back onto the root net.
foreach cell $trim_cells {
    set_dont_touch [get_cells $cell]
}
estimate_parasitics -placement
puts [format "Clock balance: clk_axi trimmed by %s, clk_core later by %.1f ps (slow) and %.1f ps (fast)" \
    [expr {[llength $trims] ? [join $trims {, }] : "nothing"}] {*}[clock_offsets $core_means]]

# SKEW REPAIR
# The sizing balances the leaf means, while the skew is set by the registers at either end:
# those behind the slowest clock gates, which synthesis gives an ICGx1 in RVT, and those on
# leaves near the root. Until the estimate comes within clock_skew_aim, the gate of the latest
# register takes the next faster cell of clock_gate_cells, or else the leaf of the earliest
# register, or the buffer that feeds its gate, the next slower leaf cell that meets the slew,
# as long as no register behind the cell passes the other end. SRAM gates keep their cells.
# A swap moves the registers behind the cell by the change of its own delay, so the loop
# needs no new estimate. It runs once the SRAM taps and trims have loaded the tree, and again
# behind setup repair.
proc slower_leaf {leaf late} {
    if {![dict exists $::on_leaf $leaf] || [lsearch -exact $::clock_leaf_buffers [[$leaf getMaster] getName]] < 0} {
        return 0
    }
    set net [[$leaf findITerm Y] getNet]
    set names [dict get $::on_leaf $leaf]
    set last [tcl::mathfunc::max {*}[lmap name $names {dict get $::arrival $name}]]
    set before [leaf_delay [$leaf getName]]
    set builder [$leaf getMaster]
    set start [lsearch -exact $::clock_leaf_buffers [$builder getName]]
    for {set index [expr {$start - 1}]} {$index >= 0} {incr index -1} {
        $leaf swapMaster [[ord::get_db] findMaster [lindex $::clock_leaf_buffers $index]]
        set shift [expr {[leaf_delay [$leaf getName]] - $before}]
        if {[leaf_slew $net] <= $::clock_leaf_slew && $shift > 0.05 && $last + $shift <= $late} {
            shift_registers $names $shift
            return 1
        }
    }
    $leaf swapMaster $builder
    return 0
}

# A buffer that feeds clock gates alone slows every register behind them.
proc slower_feeder {gate late} {
    if {$gate eq "" || $gate in $::sram_gates} {
        return 0
    }
    set block [ord::get_db_block]
    set feeder [[[[$block findInst $gate] findITerm CLK] getNet] getFirstOutput]
    if {$feeder eq "NULL"} {
        return 0
    }
    set feeder [$feeder getInst]
    set net [[$feeder findITerm Y] getNet]
    set names {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [[$iterm getInst] getName]
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]] || ![dict exists $::behind_gate $load]} {
            return 0
        }
        lappend names {*}[dict get $::behind_gate $load]
    }
    if {[lsearch -exact $::clock_leaf_buffers [[$feeder getMaster] getName]] < 0} {
        return 0
    }
    set last [tcl::mathfunc::max {*}[lmap name $names {dict get $::arrival $name}]]
    set before [leaf_delay [$feeder getName]]
    set builder [$feeder getMaster]
    set start [lsearch -exact $::clock_leaf_buffers [$builder getName]]
    for {set index [expr {$start - 1}]} {$index >= 0} {incr index -1} {
        $feeder swapMaster [[ord::get_db] findMaster [lindex $::clock_leaf_buffers $index]]
        set shift [expr {[leaf_delay [$feeder getName]] - $before}]
        if {[leaf_slew $net] <= $::clock_leaf_slew && $shift > 0.05 && $last + $shift <= $late} {
            shift_registers $names $shift
            return 1
        }
    }
    $feeder swapMaster $builder
    return 0
}

proc repair_skew {stage} {
    set block [ord::get_db_block]
    set register_gate [register_arrivals]
    set repairs {gates 0 leaves 0 feeders 0}
    lassign [register_ends] first_early early first_late late
    set skew_before [expr {$late - $early}]
    for {set step 0} {$step < 200 && $late - $early > $::clock_skew_aim} {incr step} {
        set leaf [[[[[$block findInst $first_early] findITerm CLK] getNet] getFirstOutput] getInst]
        if {[faster_gate [dict get $register_gate $first_late] $early $::clock_gate_cells]} {
            dict incr repairs gates
        } elseif {[slower_leaf $leaf $late]} {
            dict incr repairs leaves
        } elseif {[slower_feeder [dict get $register_gate $first_early] $late]} {
            dict incr repairs feeders
        } else {
            break
        }
        lassign [register_ends] first_early early first_late late
    }
    estimate_parasitics -placement
    lassign [register_spread clk_core slow] early late
    puts [format "Skew repair %s: %d gates faster, %d leaves and %d gate feeders slower, register skew estimate %.1f ps before and %.1f ps after (aim %.1f ps)" \
        $stage [dict get $repairs gates] [dict get $repairs leaves] [dict get $repairs feeders] $skew_before \
        [expr {$late - $early}] $::clock_skew_aim]
}

repair_skew "after the taps"

# SCAN CHAINS BY CLOCK LEAF
source $flow_dir/scan_restitch.tcl
estimate_parasitics -placement

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so that port budgets count from the mean
# clock arrival at the registers.
estimate_parasitics -placement
read_constraints
report_clock_latency
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Setup repair can move the clock tree a little, so the skew is repaired once more behind it,
# and hold after that.
repair_skew "after setup repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# CHECKS
lassign [register_spread clk_core slow] early late
puts [format "Register skew estimate: clk_core %.1f ps at the slow corner (%.1f to %.1f ps)" \
    [expr {$late - $early}] $early $late]
check_placement -verbose
check_supplies $build/reports
check_constraints $build/reports/cts_check_setup.txt
report_stage cts

save_stage cts
