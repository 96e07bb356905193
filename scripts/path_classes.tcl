set mode $::env(MODE)
set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set check_name [expr {$check eq "max" ? "setup" : "hold"}]

proc fail {text} {
    puts "FAIL  $text"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]

# OBJECTS BY NAME
# Names are matched as regular expressions on the flat instance names, which keep the RTL
# hierarchy with dots and unescaped brackets.
set all_cells [get_cells *]
set cell_names [lmap cell $all_cells {get_full_name $cell}]

proc cells {pattern} {
    set found [lmap index [lsearch -all -regexp $::cell_names $pattern] {lindex $::all_cells $index}]
    if {![llength $found]} {
        fail "no instance matches $pattern"
    }
    return $found
}

# Registers alone, without the clock gates that share their prefix
proc registers {pattern} {
    set found [lmap cell [cells $pattern] {
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set cell
    }]
    if {![llength $found]} {
        fail "no register matches $pattern"
    }
    return $found
}

proc pins_named {cells pattern} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[regexp $pattern [lindex [split [get_full_name $pin] /] end]]} {
            lappend found $pin
        }
    }
    return $found
}

proc sram_pins {pattern} {
    set found [pins_named [cells {^u_sram_[a-z]+_[ab]\.u_macro$}] $pattern]
    if {![llength $found]} {
        fail "no SRAM pin matches $pattern"
    }
    return $found
}

proc ports {direction pattern} {
    set found {}
    foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        if {[regexp $pattern [get_full_name $port]]} {
            lappend found $port
        }
    }
    if {![llength $found]} {
        fail "no $direction port matches $pattern"
    }
    return $found
}

# Data inputs of registers, without the scan inputs, which are still timed in functional
# mode. Clock gate enables are a class of their own.
proc data_pins {pattern} {
    set found [pins_named [registers $pattern] {^D$}]
    if {![llength $found]} {
        fail "no data input matches $pattern"
    }
    return $found
}

# The test enable of every gate is held by case analysis in functional mode, so only the
# enable is timed.
proc gate_enables {} {
    set found [pins_named [get_cells -filter "ref_name =~ ICG*" *] {^ENA$}]
    if {![llength $found]} {
        fail "no clock gate enable"
    }
    return $found
}

proc scan_inputs {clock} {
    set found [pins_named [all_registers -clock $clock -edge_triggered] {^SI$}]
    if {![llength $found]} {
        fail "no scan input on $clock"
    }
    return $found
}

# CLASSES
# Each class is a label, its mode, a note for the table and the options that select its paths.
set metric {^u_acs_array\.g_butterfly\[\d\]\.g_state\[\d\]\.u_unit\.metric\[\d+\]}
set survivor {^u_acs_array\.g_butterfly\[\d\]\.g_state\[\d\]\.u_unit\.survivor\[\d+\]}
set survivor_stage {^u_acs_array\.g_butterfly\[\d\]\.g_state\[\d\]\.u_unit\.survivor(_margin)?\[\d+\]}
set pair_result {^u_acs_array\.g_butterfly\[\d\]\.g_state\[\d\]\.u_unit\.survivor_(margin|branch)\[\d+\]}
set difference {^u_acs_array\.g_butterfly\[\d\]\.g_state\[\d\]\.u_unit\.difference\[\d+\]}
set branch {^u_branch_metrics\.g_copy\[\d\]\.copy\[\d+\]}
set state {^u_port_[ab]\.u_traceback\.state\[\d\]}
set tracer {^u_port_[ab]\.u_traceback\.(g_stage\[\d+\]\.u_tracer\.|reliability\[)}
set lifo {^u_port_[ab]\.u_lifo\.}
set sram {^u_sram_[a-z]+_[ab]\.u_macro$}
set sram_note "SRAM typical-only view, its cell delays derated by 10%"
set skew_note "25 ps pin skew in the uncertainty"

set classes {
    {ACS metric to survivor}        func  {}           {-from [registers $metric] -to [data_pins $survivor]}
    {ACS survivor to metric}        func  {}           {-from [registers $survivor] -to [data_pins $metric]}
    {ACS branch metric to survivor} func  {}           {-from [registers $branch] -to [data_pins $survivor]}
    {ACS metric to pair margin}     func  {}           {-from [registers $metric] -to [data_pins $pair_result]}
    {ACS branch metric to pair margin} func {}         {-from [registers $branch] -to [data_pins $pair_result]}
    {survivor to difference}        func  {}           {-from [registers $survivor_stage] -to [data_pins $difference]}
    {SRAM write}                    func  $sram_note   {-to [sram_pins {^w(en|addr|data)_in}]}
    {SRAM read address}             func  $sram_note   {-to [sram_pins {^r(en|addr)_in}]}
    {SRAM read data}                func  $sram_note   {-from [cells $sram]}
    {traceback state loop}          func  {}           {-from [registers $state] -to [data_pins $state]}
    {reliability tracers}           func  {}           {-to [data_pins $tracer]}
    {LIFO write}                    func  {}           {-to [data_pins $lifo]}
    {LIFO read}                     func  {}           {-from [registers $lifo] -to [data_pins {^u_output\.}]}
    {clock gate enables}            func  {}           {-to [gate_enables]}
    {port inputs}                   func  {}           {-from [ports in {^(sym_|s_axi_)}]}
    {port outputs}                  func  {}           {-to [ports out {^(sym_phase|sb_|s_axi_)}]}
    {sign select from LLR_NEG}      func  $skew_note   {-from [registers {^u_csr\.llr_negate}] -to [ports out {^sb_llr\[}]}
    {sign select from output flops} func  {}           {-from [registers {^u_output\.sb_llr}] -to [ports out {^sb_llr\[}]}
    {CSR to core}                   func  $skew_note   {-from [registers {^u_csr\.}] -to [get_clocks clk_core]}
    {core to CSR}                   func  $skew_note   {-from [get_clocks clk_core] -to [data_pins {^u_csr\.}]}
    {scan shift, clk_core}          shift {}           {-to [scan_inputs clk_core]}
    {scan shift, clk_axi}           shift {}           {-to [scan_inputs clk_axi]}
}

# PATH ANALYSIS
# A path end is only valid until the timer's next query, so each one is copied out first.
proc path_record {path} {
    dict create slack [get_property $path slack] \
        start [get_property $path startpoint] end [get_property $path endpoint] \
        capture [get_property $path endpoint_clock_pin] \
        points [lmap point [get_property $path points] {
            list [get_property $point pin] [get_property $point arrival]
        }]
}

proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other direction] eq "input" && [sta::is_clock $other]} {
            return $other
        }
    }
    fail "no clock pin at startpoint [get_full_name $pin]"
}

proc clock_arrival {pin key} {
    set time [get_property $pin $key]
    if {![string is double -strict $time] || $time != $time || abs($time) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return $time
}

# Clock latency without the derates, midway between the early and late arrival
proc clock_latency {pin} {
    expr {([clock_arrival $pin arrival_min_rise] + [clock_arrival $pin arrival_max_rise]) / 2}
}

proc cell_kind {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
    regsub {x[0-9]+(p[0-9]+)?f?$} $master {} master
    return $master
}

# Launch clock pin, or empty at an input port, and the stages of the data path as
# {type master delay name}. The first stage runs from the launch clock pin.
proc stages {record} {
    set points [dict get $record points]
    set first [lindex $points 0 0]
    set rows {}
    set launch ""
    if {![get_property $first is_port]} {
        set launch [clock_pin_of $first]
        set key [expr {$::check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
        set cell [get_cells -of_objects $first]
        lappend rows [list launch [get_property $cell ref_name] \
            [expr {[lindex $points 0 1] - [clock_arrival $launch $key]}] [get_full_name $cell]]
    }
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from from_pin from_time
        lassign $to to_pin to_time
        set delay [expr {$to_time - $from_time}]
        if {$delay != $delay} {
            fail "no arrival at [get_full_name $to_pin]"
        }
        if {![get_property $to_pin is_port] && ![get_property $from_pin is_port]
                && [get_cells -of_objects $from_pin] eq [get_cells -of_objects $to_pin]} {
            set cell [get_cells -of_objects $to_pin]
            lappend rows [list cell [get_property $cell ref_name] $delay [get_full_name $cell]]
        } else {
            lappend rows [list wire "" $delay [get_full_name $to_pin]]
        }
    }
    list $launch $rows
}

# What sets the slack. For setup this is the largest share of the data path, by kind of
# stage, or the budget at a port. For hold it is the data path against the clock skew.
proc limit {record} {
    lassign [stages $record] launch rows
    set total [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
    set at_port [expr {[get_property [dict get $record start] is_port] || [get_property [dict get $record end] is_port]}]
    if {$::check eq "min"} {
        set holds [llength [lsearch -all -regexp [lmap row $rows {lindex $row 3}] {^hold\d+$}]]
        if {$at_port} {
            set text [format "port budget, data %.1f ps" $total]
        } else {
            set skew [expr {[clock_latency [dict get $record capture]] - [clock_latency $launch]}]
            set text [format "data %.1f ps against clock skew %+.1f ps" $total $skew]
        }
        if {$holds} {
            append text ", $holds hold [expr {$holds > 1 ? "buffers" : "buffer"}]"
        }
        return $text
    }
    if {$at_port} {
        return [format "port budget, data inside %.1f ps" $total]
    }
    set shares [dict create]
    set counts [dict create]
    foreach row $rows {
        lassign $row type master delay
        set key [expr {$type eq "cell" ? [cell_kind $master] : $type eq "launch" ? "launch $master" : "wire"}]
        dict incr counts $key
        dict set shares $key [expr {[dict exists $shares $key] ? [dict get $shares $key] + $delay : $delay}]
    }
    set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $shares] 0]
    set count [dict get $counts $largest]
    switch -glob -- $largest {
        "launch fakeregfile*" { set what "SRAM access" }
        "launch *"            { set what "clock to output" }
        wire                  { set what "$count wires" }
        default               { set what [expr {$count > 1 ? "$count $largest stages" : "one $largest"}] }
    }
    format "%s, %.1f of %.1f ps" $what [dict get $shares $largest] $total
}

# WORST PATH OF EACH CLASS
puts "Path classes of tcd, mode $mode, corner $corner, $check_name"
puts ""
set output [open $::env(OUTPUT) w]
set index 0
set results {}
foreach {label class_mode note options} $classes {
    incr index
    if {$class_mode ne $mode} continue
    set paths [eval find_timing_paths $options -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "$label: no timed path in $mode mode"
    }
    set record [path_record [lindex $paths 0]]
    set slack [dict get $record slack]
    if {![string is double -strict $slack] || $slack != $slack || abs($slack) > 1e6} {
        fail "$label: path without a slack"
    }
    set start [get_full_name [dict get $record start]]
    set end [get_full_name [dict get $record end]]
    set text [limit $record]
    set note [subst $note]
    if {$note ne ""} {
        append text "; $note"
    }
    puts $output [join [list $index $label $mode $corner $check_name [format %.1f $slack] $start $end $text] \t]
    puts [format "%-30s %s %s %s %7.1f ps  %s -> %s  (%s)" $label $mode $corner $check_name $slack $start $end $text]
    lappend results [list $label $slack $start $end]
}
close $output

# WORST PATH OF THE MODE
# It is listed stage by stage with its class and clock arrivals, to tell whether hold
# repair or the clock tree set it.
set record [path_record [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]]
set slack [dict get $record slack]
set start [get_full_name [dict get $record start]]
set end [get_full_name [dict get $record end]]
set class "no class"
foreach result $results {
    lassign $result label class_slack class_start class_end
    if {$class_start eq $start && $class_end eq $end && abs($class_slack - $slack) < 0.05} {
        set class $label
    }
}
puts ""
puts [format "worst %s path in %s mode at %s: %.1f ps, %s -> %s, class %s" \
    $check_name $mode $corner $slack $start $end $class]
lassign [stages $record] launch rows
if {$launch ne ""} {
    puts [format "  launch clock latency %.1f ps at %s" [clock_latency $launch] [get_full_name $launch]]
} else {
    puts [format "  arrival %.1f ps at input %s" [lindex [dict get $record points] 0 1] $start]
}
set capture [dict get $record capture]
if {$capture ne ""} {
    puts [format "  capture clock latency %.1f ps at %s" [clock_latency $capture] [get_full_name $capture]]
}
foreach row $rows {
    lassign $row type master delay name
    puts [format "  %-6s %7.1f ps  %s %s" $type $delay $name $master]
}
puts "  limit: [limit $record]"
puts ""
report_checks -path_delay $check -format full_clock_expanded -fields {slew cap} -digits 1
