set corner $::env(CORNER)
set clocks {clk_core clk_axi}

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]

# LATENCIES
# A sink's latency is taken midway between its early and late arrival. The derates are
# symmetric, so this is the arrival without them.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach time [list $early $late] {
        if {![string is double -strict $time] || $time != $time || abs($time) > 1e6} {
            fail "[get_full_name $pin] has no propagated clock arrival"
        }
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# SINKS
# Registers come from the timer, registers behind a clock gate included. SRAM clock pins and
# clock gate inputs are no register clock pins to it, so they are found by their cells.
proc clock_of {pin} {
    lmap clock [get_property $pin clocks] {get_full_name $clock}
}

set sinks [dict create]
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "no clock $clock in $::env(SDC)"
    }
    foreach group {registers sram gates} {
        dict set sinks $clock/$group {}
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeregfile_128x64" || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        dict lappend sinks $clock/registers [list [get_full_name $pin] [latency $pin]]
    }
}
foreach {group master pins} {sram fakeregfile_128x64 {rclk wclk} gates ICG* CLK} {
    foreach cell [get_cells -filter "ref_name =~ $master" *] {
        foreach name $pins {
            set pin [get_pins [get_full_name $cell]/$name]
            foreach clock [clock_of $pin] {
                if {$clock in $clocks} {
                    dict lappend sinks $clock/$group [list [get_full_name $pin] [latency $pin]]
                }
            }
        }
    }
}
foreach clock $clocks {
    if {![llength [dict get $sinks $clock/registers]]} {
        fail "$clock reaches no register"
    }
}

# REPORT
# The sections are gathered first and written only when each has lines.
set sections [dict create]
set labels {registers "registers" sram "SRAM clock pins" gates "clock gate inputs"}

set lines [list [format "%-9s %-18s %6s %11s %11s %9s" clock sinks count "smallest ps" "largest ps" "mean ps"]]
foreach clock $clocks {
    foreach {group label} $labels {
        set times [lmap sink [dict get $sinks $clock/$group] {lindex $sink 1}]
        if {![llength $times]} {
            lappend lines [format "%-9s %-18s %6d %11s %11s %9s" $clock $label 0 -- -- --]
            continue
        }
        lappend lines [format "%-9s %-18s %6d %11.1f %11.1f %9.1f" $clock $label [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}
dict set sections "INSERTION DELAY" $lines

set lines {}
foreach clock $clocks {
    set registers [lsort -real -index 1 [dict get $sinks $clock/registers]]
    lassign [lindex $registers 0] early_pin early_time
    lassign [lindex $registers end] late_pin late_time
    lappend lines [format "%-9s %6.1f ps over %d registers, from %.1f ps at %s to %.1f ps at %s" \
        $clock [expr {$late_time - $early_time}] [llength $registers] $early_time $early_pin $late_time $late_pin]
}
dict set sections SKEW $lines

set core_mean [mean [lmap sink [dict get $sinks clk_core/registers] {lindex $sink 1}]]
set leads {}
set lines {}
foreach sink [lsort -index 0 [dict get $sinks clk_core/sram]] {
    lassign $sink pin time
    lappend leads [expr {$core_mean - $time}]
    lappend lines [format "%-32s %7.1f ps, %5.1f ps ahead" $pin $time [lindex $leads end]]
}
if {[llength $leads]} {
    lappend lines [format "%d SRAM clock pins %.1f to %.1f ps ahead of the clk_core registers' mean of %.1f ps" \
        [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $core_mean]
}
dict set sections "SRAM CLOCK LEAD" $lines

# GATED BRANCHES
# A gate's sinks are found by following its output through the buffers of the tree, which
# are counted on the way. Gates of one kind (the same instance name but for indices and port
# letters) share a line. The last column compares the mean of a kind's sinks with that of
# all clk_core registers.
set buffers_passed 0
proc sinks_below {net} {
    set found {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            incr ::buffers_passed
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend found {*}[sinks_below [get_nets -of_objects $output]]
            }
        } else {
            lappend found $load
        }
    }
    return $found
}

proc gate_kind {name} {
    regsub {\.u_cell$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub {^u_port_[ab]\.} $name {u_port_*.} name
    regsub {^u_sram_[a-z]+_[ab]\.} $name {u_sram_*.} name
    return $name
}

set clock_sinks [dict create]
foreach sink [dict get $sinks clk_core/registers] {
    dict set clock_sinks [lindex $sink 0] register
}
foreach sink [dict get $sinks clk_core/sram] {
    dict set clock_sinks [lindex $sink 0] sram
}

set kinds [dict create]
set gated_registers 0
foreach sink [dict get $sinks clk_core/gates] {
    lassign $sink clock_pin clock_time
    set gate [get_cells -of_objects [get_pins $clock_pin]]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set times {}
    foreach pin [sinks_below [get_nets -of_objects $output]] {
        set name [get_full_name $pin]
        if {![dict exists $clock_sinks $name]} {
            fail "clock gate [get_full_name $gate] reaches $name, which is neither a register nor an SRAM clock pin"
        }
        lappend times [latency $pin]
        if {[dict get $clock_sinks $name] eq "register"} {
            incr gated_registers
        }
    }
    if {![llength $times]} {
        fail "clock gate [get_full_name $gate] drives no sink"
    }
    dict lappend kinds [gate_kind [get_full_name $gate]] [list $clock_time $times]
}

proc range {values} {
    set low [format %.1f [tcl::mathfunc::min {*}$values]]
    set high [format %.1f [tcl::mathfunc::max {*}$values]]
    expr {$low eq $high ? $low : "$low to $high"}
}

set lines {}
foreach kind [lsort [dict keys $kinds]] {
    set clock_times {}
    set below {}
    set skews {}
    set all_times {}
    foreach gate [dict get $kinds $kind] {
        lassign $gate clock_time times
        lappend clock_times $clock_time
        lappend below [expr {[tcl::mathfunc::min {*}$times] - $clock_time}] [expr {[tcl::mathfunc::max {*}$times] - $clock_time}]
        lappend skews [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        lappend all_times {*}$times
    }
    lappend lines [format "%-42s %5d %16s %16s %7.1f %6d %+8.1f" $kind [llength $clock_times] [range $clock_times] \
        [range $below] [tcl::mathfunc::max {*}$skews] [llength $all_times] [expr {[mean $all_times] - $core_mean}]]
}
set gated_buffers $buffers_passed
sinks_below [get_nets clk_core]
if {[llength $lines]} {
    set lines [linsert $lines 0 [format "%-42s %5s %16s %16s %7s %6s %8s" gate gates "clock pin ps" "below ps" "skew ps" sinks "mean ps"]]
    lappend lines [format "%d of %d clk_core registers and %d of %d tree buffers behind %d clock gates" \
        $gated_registers [llength [dict get $sinks clk_core/registers]] $gated_buffers $buffers_passed \
        [llength [dict get $sinks clk_core/gates]]]
}
dict set sections "GATED BRANCHES" $lines

# LEAVES
# A leaf is a tree buffer that drives clk_core registers. Its registers' mean is compared with
# that of all clk_core registers, beside its input arrival and its own delay. Leaves are summed
# by cell, and each leaf more than 10 ps from the mean is listed.
set leaves [dict create]
foreach sink [dict get $sinks clk_core/registers] {
    lassign $sink pin time
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} continue
    dict lappend leaves [get_full_name $cell] $time
}
set by_cell [dict create]
set outliers {}
foreach leaf [lsort [dict keys $leaves]] {
    set times [dict get $leaves $leaf]
    set master [get_property [get_cells $leaf] ref_name]
    set input [latency [get_pins $leaf/A]]
    set output [latency [get_pins $leaf/Y]]
    set offset [expr {[mean $times] - $core_mean}]
    dict lappend by_cell $master [list $offset [expr {$output - $input}] [llength $times]]
    if {abs($offset) > 10.0} {
        lappend outliers [format "  %-44s %-20s %4d %8.1f %7.1f %+8.1f" $leaf $master [llength $times] $input \
            [expr {$output - $input}] $offset]
    }
}
set lines [list [format "%-20s %6s %7s %10s %17s" cell leaves sinks "delay ps" "mean ps (range)"]]
foreach master [lsort [dict keys $by_cell]] {
    set entries [dict get $by_cell $master]
    set offsets [lmap entry $entries {lindex $entry 0}]
    set delays [lmap entry $entries {lindex $entry 1}]
    set count [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]]
    lappend lines [format "%-20s %6d %7d %10.1f %+8.1f (%s)" $master [llength $entries] $count [mean $delays] \
        [mean $offsets] [range $offsets]]
}
lappend lines [format "%d leaves more than 10 ps from the clk_core registers' mean" [llength $outliers]]
if {[llength $outliers]} {
    lappend lines [format "  %-44s %-20s %4s %8s %7s %8s" leaf cell sinks "input" delay mean]
    lappend lines {*}$outliers
}
dict set sections LEAVES $lines

puts "Clock trees of tcd, corner $corner, from the final layout and its extracted parasitics"
foreach heading {"INSERTION DELAY" SKEW "SRAM CLOCK LEAD" "GATED BRANCHES" LEAVES} {
    if {![llength [dict get $sections $heading]]} {
        fail "section $heading has no lines"
    }
}
dict for {heading lines} $sections {
    puts ""
    puts $heading
    puts [join $lines \n]
}
