source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage route

# TIMING ON THE ROUTED WIRES
read_extracted $build/eco/${top}_before.spef
report_stage eco_before

# CLOCK SKEW
# The tree stage meets its skew aim by the placement estimate, and a routed clock net can run
# longer than estimated. Where the routed clk_core register skew at the slow corner misses
# clock_skew_bound, the gate of the latest register takes the LVT cell of its own size, which
# has the RVT cell's footprint and pins, so that no cell or wire moves. This repeats until the
# skew is within clock_skew_aim or the latest register's gate has no such cell. Hold is
# repaired below.
source $flow_dir/scan_order.tcl
source $flow_dir/clock_repair.tcl
set ::sram_gates {}
set register_gate [register_arrivals]
lassign [register_ends] first_early early first_late late
set routed_skew [expr {$late - $early}]
set faster_gates 0
if {$routed_skew > $clock_skew_bound} {
    while {$late - $early > $clock_skew_aim} {
        set gate [dict get $register_gate $first_late]
        if {$gate eq ""} break
        set master [[[[ord::get_db_block] findInst $gate] getMaster] getName]
        if {![string match ICG* $master] || ![regsub {_R$} $master _L twin]} break
        if {![faster_gate $gate $early [list $master $twin]]} break
        incr faster_gates
        lassign [register_ends] first_early early first_late late
    }
}
puts [format "ECO: clk_core register skew %.1f ps at the slow corner on the routed wires, %d clock gates to LVT, %.1f ps by their delays" \
    $routed_skew $faster_gates [expr {$late - $early}]]

# Limits are checked with the case on scan_en lifted, since sign-off holds its constant
# buffer tree to them too.
proc misses {} {
    set setup [expr {[worst_slack -max] < 0}]
    set hold [expr {[worst_slack -min] < 0}]
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    read_constraints
    list $setup $hold [expr {[string trim $limits] ne ""}]
}
lassign [misses] setup_miss hold_miss limit_miss
puts "ECO: setup [expr {$setup_miss ? {missed} : {met}}], hold [expr {$hold_miss ? {missed} : {met}}], limits [expr {$limit_miss ? {broken} : {met}}]"

# SRAM INPUT HOLD
# The hold repair keeps its own margin only, so an SRAM input can end between that and the
# block's floor at the fast corner. Each SRAM input below sram_hold_target gets a buffer in
# front of its pin.
proc sram_hold_pins {} {
    set srams [get_cells -hierarchical -filter "ref_name == $::macro_master"]
    set inputs [get_pins -of_objects $srams -filter "direction == input"]
    set pins {}
    foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $::sram_hold_target -corner fast] {
        lappend pins [get_full_name [get_property $path endpoint]]
    }
    lsort -unique $pins
}
set sram_pins [sram_hold_pins]
puts "ECO: [llength $sram_pins] SRAM inputs under $sram_hold_target ps of hold at the fast corner"

# POWER RECOVERY
# Where eco_power_margin is set, the setup slack beyond it on the routed wires goes to smaller
# cells and slower thresholds in the first round below, and the limits, setup and hold are
# then checked again on the new sizes. The fan-in cones of output_cone_ports keep their cells,
# since they hold the output reserve.
set recover_power [expr {$eco_power_margin ne ""}]

# REPAIR
# Cells that stand are locked while the repaired ones are legalized, so that only new and
# resized cells move. Nets whose pins were touched lose their wires and are routed again.
# A buffer may leave an SRAM input short of the target, which then gets another in a second
# or third round.
set rounds 0
while {($setup_miss || $hold_miss || $limit_miss || [llength $sram_pins] || $recover_power) && $rounds < 3} {
    incr rounds
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    if {$recover_power} {
        set cone {}
        foreach cell [get_fanin -to [get_ports $output_cone_ports] -only_cells] {
            if {[get_full_name $cell] ne ""} {
                lappend cone $cell
            }
        }
        set_dont_touch $cone
        repair_timing -recover_power 100 -setup_margin $eco_power_margin
        unset_dont_touch $cone
        lassign [misses] setup_miss hold_miss limit_miss
        puts "ECO: power recovered to $eco_power_margin ps of setup slack, [llength $cone] cells of the output cones kept; setup [expr {$setup_miss ? {missed} : {met}}], hold [expr {$hold_miss ? {missed} : {met}}], limits [expr {$limit_miss ? {broken} : {met}}]"
        set recover_power 0
    }
    if {$limit_miss} {
        unset_case_analysis [get_ports scan_en]
        repair_design -case_ports
        read_constraints
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin 0
    }
    if {$setup_miss || $hold_miss || $limit_miss} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set index 0
    foreach pin $sram_pins {
        insert_buffer -load_pins [get_pins $pin] -buffer_cell $sram_hold_buffer \
            -buffer_name sram_hold_${rounds}_$index -net_name sram_hold_net_${rounds}_$index
        incr index
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    global_route -end_incremental
    puts "ECO: $touched nets routed again"
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    global_connect
    read_extracted $build/eco/$top.spef
    set sram_pins [sram_hold_pins]
    puts "ECO: [llength $sram_pins] SRAM inputs left under $sram_hold_target ps of hold at the fast corner after round $rounds"
    set setup_miss 0
    set hold_miss 0
    set limit_miss 0
}
if {!$rounds} {
    puts "ECO: nothing to repair"
}

# CHECKS
check_placement -verbose
check_supplies $build/reports
report_stage eco

save_stage eco
