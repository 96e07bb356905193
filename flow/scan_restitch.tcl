# SCAN RESTITCH BY CLOCK LEAF
# A hop between two flops of one leaf net launches and captures on the same clock edge, so
# it needs no hold buffer. The flops of each leaf follow each other, and the leaves are
# visited along a serpentine by their centres, so that only the hops between leaves may
# need one. The chains keep their lengths, clocks and port buffers.
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Input pins of a net or a cell.
proc input_pins {object} {
    lmap iterm [$object getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc single_input {inst} {
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
        flow_fail "repeater [$inst getName] has [llength $inputs] inputs"
    }
    lindex $inputs 0
}

# CHAIN ENDS
# The net that feeds a chain's first scan input lies behind the scan-in port and its
# repeaters. At the other end, the pin that the last flop drives towards the scan-out port
# is the one that moves to the new last flop. A repeater that also feeds other logic stays
# with the old flop, so the walk back from the port stops at it.
set chain_starts {}
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set loads [input_pins $net]
        if {[llength $loads] != 1} {
            flow_fail "scan_in\[$chain\] reaches [llength $loads] pins on net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[[lindex $loads 0] getMTerm] getName] ne "SI"} {
                flow_fail "scan_in\[$chain\] reaches [$inst getName] at a pin other than SI"
            }
            break
        }
        if {![is_repeater $inst]} {
            flow_fail "scan_in\[$chain\] reaches [$inst getName] before a scan flop"
        }
        set net [[$inst findITerm Y] getNet]
    }
    lappend chain_starts $net

    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set end_pin $bterm
    set net [$bterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            flow_fail "scan_out\[$chain\] has no driver on net [$net getName]"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} break
        if {![is_repeater $inst]} {
            flow_fail "scan_out\[$chain\] is driven by [$inst getName], not a scan flop"
        }
        if {[llength [$net getBTerms]] + [llength [input_pins $net]] > 1} break
        set end_pin [single_input $inst]
        set net [$end_pin getNet]
    }
    lappend chain_ends $end_pin
}

# LEAF ORDER
set flop_stripe [expr {round(5.4 * $dbu)}]
set leaf_stripe [expr {round($scan_leaf_stripe * $dbu)}]
proc leaf_order {entries leaf_stripe flop_stripe} {
    set leaves [dict create]
    foreach entry $entries {
        set leaf [[[lindex $entry 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $entry
    }
    set centres {}
    dict for {leaf members} $leaves {
        set x [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / double([llength $members]))}]
        lappend centres [list $leaf $x $y]
    }
    # Within a leaf the flops run along their own serpentine, entered from the end nearer
    # the flop before.
    set order {}
    set last {}
    foreach leaf [serpentine $centres $leaf_stripe] {
        set members [dict get $leaves $leaf]
        set flops [serpentine $members $flop_stripe]
        if {[llength $last]} {
            set first [[lindex $flops 0] getLocation]
            set final [[lindex $flops end] getLocation]
            set to_first [expr {abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])}]
            set to_final [expr {abs([lindex $final 0] - [lindex $last 0]) + abs([lindex $final 1] - [lindex $last 1])}]
            if {$to_final < $to_first} {
                set flops [lreverse $flops]
            }
        }
        lappend order {*}$flops
        set last [[lindex $flops end] getLocation]
    }
    return $order
}

set flops [scan_flops_by_clock]
set chains [cut_chains [leaf_order [dict get $flops clk_core] $leaf_stripe $flop_stripe] \
    [leaf_order [dict get $flops clk_axi] $leaf_stripe $flop_stripe]]

# LINKS
foreach members $chains {
    foreach flop $members {
        [$flop findITerm SI] disconnect
    }
}
set chain 0
set hops_within 0
set hops_between 0
foreach members $chains start $chain_starts end_pin $chain_ends {
    set last [link_chain $start $members]
    $end_pin disconnect
    $end_pin connect $last
    set leaves 1
    foreach flop [lrange $members 0 end-1] next [lrange $members 1 end] {
        if {[[$flop findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
            incr hops_within
        } else {
            incr hops_between
            incr leaves
        }
    }
    puts "Scan chain $chain: [llength $members] flops in $leaves runs of a leaf"
    incr chain
}

# Repeaters that the earlier hops needed now drive nothing. The spare buffers and inverters
# drive nothing too, and stay.
set removed 0
set dangling 1
while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [string match $spare_prefix* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set dangling 1
    }
}
set spare_repeaters [llength [lmap inst [$block getInsts] {
    expr {[is_repeater $inst] && [string match $spare_prefix* [$inst getName]] ? $inst : [continue]}
}]]
puts "Scan restitch: $hops_within hops within a leaf, $hops_between between leaves, $removed repeaters of the old order removed, $spare_repeaters spare repeaters kept"
