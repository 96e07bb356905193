set corner $::env(CORNER)
set activity $::env(ACTIVITY)
set scope $::env(SCOPE)
if {![file exists $activity]} {
    puts "FAIL  no activity file $activity"
    exit 1
}

source [file join [file dirname [info script]] read_layout.tcl]

# ACTIVITY
read_vcd -scope $scope $activity

puts "Power of tcd, corner $corner, $::env(CASE) activity"
puts ""
puts "libraries   [join [lsort -unique [lmap lib $::env(LIBS) {file tail $lib}]] "\n            "]"
puts "parasitics  $::env(SPEF)"
puts "activity    $activity (scope $scope)"
puts ""
puts "ACTIVITY"
report_activity_annotation

# Clock pins take their activity from the clock definitions and the scan enable tree from
# the case analysis, both as the simulation ran, so neither counts as missing.
array set origins {}
set pins 0
set annotated 0
set nets 0
set nets_annotated 0
foreach net [get_nets *] {
    set net_pins [get_pins -quiet -of_objects $net]
    if {$net_pins eq ""} {
        continue
    }
    incr nets
    set missing 0
    foreach pin $net_pins {
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        incr pins
        if {$origin in {vcd clock constant}} {
            incr annotated
        } else {
            incr missing
        }
    }
    if {!$missing} {
        incr nets_annotated
    }
}
set pin_share [expr {100.0 * $annotated / max($pins, 1)}]
puts "cell pins by the origin of their activity"
foreach origin [lsort [array names origins]] {
    puts [format "  %-10s %7d" $origin $origins($origin)]
}
puts [format "cell pins from the dump, a clock or a constant  %d of %d (%.2f%%)" $annotated $pins $pin_share]
puts [format "nets with every pin so annotated                %d of %d (%.2f%%)" $nets_annotated $nets \
    [expr {100.0 * $nets_annotated / max($nets, 1)}]]
puts ""

# POWER
puts "POWER"
report_power -digits 4

# Each instance is summed by kind, in mW. Cells without Liberty (taps, fill) give nothing.
set scene [sta::cmd_scene]
array set sum {}
foreach kind {cells sram LVT RVT SLVT} {
    foreach part {internal switching leakage} {
        set sum($kind,$part) 0.0
    }
    set sum($kind,count) 0
}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {$master eq $::env(MACRO_NAME)} {
        set kinds {sram}
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        set kinds [list cells [dict get {L LVT R RVT SL SLVT} $flavour]]
    } else {
        puts "FAIL  instance [get_full_name $inst] of $master is neither a flavoured cell nor the SRAM"
        exit 1
    }
    foreach kind $kinds {
        set sum($kind,internal) [expr {$sum($kind,internal) + 1e3 * $internal}]
        set sum($kind,switching) [expr {$sum($kind,switching) + 1e3 * $switching}]
        set sum($kind,leakage) [expr {$sum($kind,leakage) + 1e3 * $leakage}]
        incr sum($kind,count)
    }
}

puts ""
puts "SUMMARY"
puts [format "%-16s %7s %10s %10s %10s %10s %10s" part count internal switching dynamic leakage total]
puts [format "%-16s %7s %10s %10s %10s %10s %10s" "" "" mW mW mW mW mW]
foreach {kind label} {cells "standard cells" sram "SRAMs" total "block"} {
    if {$kind eq "total"} {
        foreach part {internal switching leakage count} {
            set sum(total,$part) [expr {$sum(cells,$part) + $sum(sram,$part)}]
        }
    }
    set dynamic [expr {$sum($kind,internal) + $sum($kind,switching)}]
    puts [format "%-16s %7d %10.3f %10.3f %10.3f %10.4f %10.3f" $label $sum($kind,count) $sum($kind,internal) \
        $sum($kind,switching) $dynamic $sum($kind,leakage) [expr {$dynamic + $sum($kind,leakage)}]]
}

puts ""
puts "THRESHOLD FLAVOURS"
puts [format "%-8s %7s %8s %12s %14s" flavour cells share "leakage uW" "leakage share"]
foreach flavour {LVT RVT SLVT} {
    puts [format "%-8s %7d %7.1f%% %12.2f %13.1f%%" $flavour $sum($flavour,count) \
        [expr {100.0 * $sum($flavour,count) / max($sum(cells,count), 1)}] [expr {1e3 * $sum($flavour,leakage)}] \
        [expr {100.0 * $sum($flavour,leakage) / max($sum(cells,leakage), 1e-12)}]]
}
puts "Shares are of the standard cells; the SRAMs' leakage is apart."

# CHECKS
# The figures stand only if the simulation reached nearly every pin and the reports summed
# what the timer found.
set design [sta::design_power $scene]
set failures 0
if {$pin_share < 99.0} {
    puts [format "FAIL  only %.2f%% of the cell pins have simulated activity" $pin_share]
    incr failures
}
set block [expr {1e3 * [lindex $design 3]}]
set summed [expr {$sum(total,internal) + $sum(total,switching) + $sum(total,leakage)}]
if {abs($block - $summed) > 1e-3 * $block} {
    puts [format "FAIL  instances sum to %.4f mW, the design to %.4f mW" $summed $block]
    incr failures
}
if {$sum(sram,count) != 8 || $sum(cells,count) == 0} {
    puts "FAIL  $sum(sram,count) SRAMs and $sum(cells,count) standard cells found"
    incr failures
}
if {$failures} {
    exit 1
}
puts "END"
