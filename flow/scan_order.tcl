# SCAN ORDER
# Procedures shared by the first stitch after global placement and the restitch after the
# clock tree.

# The cells from a clock pin up to its clock port, through buffers and clock gates, nearest
# first, and the port's name last; the port is empty where the walk ends elsewhere.
proc clock_path {iterm} {
    set cells {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $cells [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs [[$pin getMTerm] getName] $pin
            }
        }
        if {[dict exists $inputs CLK]} {
            set iterm [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set iterm [lindex $inputs 1]
        } else {
            break
        }
    }
    list $cells ""
}

proc clock_source {iterm} {
    lindex [clock_path $iterm] 1
}

proc scan_flops_by_clock {} {
    set flops [dict create clk_core {} clk_axi {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set clock [clock_source [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} {
            flow_fail "scan flop [$inst getName] is clocked from '$clock'"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $inst $x $y]
    }
    if {![llength [dict get $flops clk_axi]] || ![llength [dict get $flops clk_core]]} {
        flow_fail "a clock has no scan flops"
    }
    return $flops
}

# Stripes of the given height run east and west in turn, so that neighbours in the order
# stand near each other. Entries are {item x y}.
proc serpentine {entries stripe} {
    set keyed {}
    foreach entry $entries {
        lassign $entry item x y
        set band [expr {$y / $stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Chains 0 to 14 share the clk_core flops in equal lengths, and chain 15 takes the clk_axi
# flops.
proc cut_chains {core_flops axi_flops} {
    set core_chains [expr {$::scan_chains - 1}]
    set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
    if {$length > $::scan_chain_limit || [llength $axi_flops] > $::scan_chain_limit} {
        flow_fail "chains too long: [llength $core_flops] clk_core flops in $core_chains chains, [llength $axi_flops] clk_axi flops in one"
    }
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lappend chains [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    }
    lappend chains $axi_flops
}

# Each scan flop has only an inverted output, which feeds the next scan input. Returns the
# net that the last flop drives.
proc link_chain {link members} {
    set block [ord::get_db_block]
    foreach flop $members {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $link
        }
    }
    return $link
}
