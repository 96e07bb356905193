# TARGETS
set latency_bound 15.0                  ;# ps, clk_core mean less clk_axi mean, either sign
set sram_lead_range {40.0 80.0}         ;# ps ahead of the clk_core mean, slow corner only
set sram_hold_floor 17.0                ;# ps at the SRAM inputs, fast corner only: release 1.1's figure
set skew_bound 25.0                     ;# ps over the clk_core registers, slow corner only
set spare_prefix spare_                 ;# spare flops, which clock no function

set corner $::env(CORNER)
set failures 0
proc check {ok text} {
    puts "[expr {$ok ? {PASS} : {FAIL}}]  $text"
    if {!$ok} {
        incr ::failures
    }
}

source [file join [file dirname [info script]] read_layout.tcl]

# LATENCIES
# Each register's latency is taken midway between its early and late arrival, as the port
# budgets count it. SRAMs and clock gates are no sinks of the tree and are kept apart, and
# spare flops are left out.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        return ""
    }
    expr {($early + $late) / 2}
}

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set sram_pins {}
foreach sram $srams {
    lappend sram_pins {*}[get_pins [get_full_name $sram]/rclk] {*}[get_pins [get_full_name $sram]/wclk]
}

set means {}
foreach clock {clk_core clk_axi} {
    set latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeregfile_128x64"} continue
        if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]]} continue
        if {[string match $spare_prefix* [get_full_name $cell]]} continue
        set time [latency $pin]
        if {$time eq ""} {
            check 0 "$clock reaches [get_full_name $pin] with no propagated arrival"
            continue
        }
        lappend latencies $time
    }
    if {![llength $latencies]} {
        check 0 "$clock has no register with a propagated latency"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set means $clock $mean
    puts [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
        $corner $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
    if {$clock eq "clk_core" && $corner eq "slow"} {
        check [expr {$high - $low <= $skew_bound}] [format "slow clk_core register skew %.1f ps (at most %.1f ps)" \
            [expr {$high - $low}] $skew_bound]
    }
}

# CLOCK MATCH
set offset [expr {[dict get $means clk_core] - [dict get $means clk_axi]}]
check [expr {abs($offset) <= $latency_bound}] [format \
    "%s clk_core mean less clk_axi mean %.1f ps (bound %.0f ps)" $corner $offset $latency_bound]

# SRAM CLOCK PINS
check [expr {[llength $sram_pins] == 16}] "[llength $sram_pins] SRAM clock pins (16 expected)"
foreach pin $sram_pins {
    set time [latency $pin]
    if {$time eq ""} {
        check 0 "[get_full_name $pin] has no propagated clk_core arrival"
        continue
    }
    set lead [expr {[dict get $means clk_core] - $time}]
    set text [format "%s %s %.1f ps ahead of the clk_core registers" $corner [get_full_name $pin] $lead]
    if {$corner eq "slow"} {
        lassign $sram_lead_range low high
        check [expr {$lead >= $low && $lead <= $high}] "$text (from $low to $high ps)"
    } else {
        puts "      $text"
    }
}

# SRAM INPUT HOLD
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set worst [get_property [lindex [find_timing_paths -path_delay min -to $sram_inputs] 0] slack]
if {$corner eq "fast"} {
    check [expr {$worst >= $sram_hold_floor}] [format "fast hold slack at the SRAM inputs %.1f ps (at least %.1f ps)" $worst $sram_hold_floor]
} else {
    puts [format "%s hold slack at the SRAM inputs %.1f ps" $corner $worst]
}

puts [expr {$failures ? "$failures failed" : "clock targets met at $corner"}]
exit [expr {$failures ? 1 : 0}]
