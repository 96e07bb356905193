# GATES AT THEIR REGISTERS
# The gates that pass every edge or every other one under load stand at the centre of the
# registers that they clock, so that each subtree starts where its leaves are.
set block [ord::get_db_block]
set centred 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[lsearch -exact $full_rate_gates [string map {.u_cell {}} $name]] < 0} continue
    set x 0.0
    set y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr sinks
    }
    if {!$sinks} {
        flow_fail "gate $name clocks nothing"
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($x / $sinks)}]
    set y [expr {round($y / $sinks)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "Gate %s: %d registers, moved %.1f um to their centre" $name $sinks \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
    incr centred
}
if {$centred != [llength $full_rate_gates]} {
    flow_fail "$centred gates matched the [llength $full_rate_gates] names of the full-rate gates"
}
detailed_placement
