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

puts "Clock trees of tcd, corner $corner, from the final layout and its extracted parasitics"
foreach heading {"INSERTION DELAY" SKEW "SRAM CLOCK LEAD"} {
    if {![llength [dict get $sections $heading]]} {
        fail "section $heading has no lines"
    }
}
dict for {heading lines} $sections {
    puts ""
    puts $heading
    puts [join $lines \n]
}
