# SCAN STITCHING
# The scan flops are ordered along a serpentine through the placed block and cut into
# chains of equal length: chains 0 to 14 hold the clk_core flops and chain 15 the clk_axi
# flops. Each scan flop has only an inverted output, which feeds the next scan input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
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
            return ""
        }
    }
    return ""
}

# FLOPS BY CLOCK
set flops [dict create clk_core {} clk_axi {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        flow_fail "scan flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# SERPENTINE ORDER
# Stripes a few rows high run east and west in turn, so that neighbours in a chain stand
# near each other.
set stripe [expr {round(5.4 * $dbu)}]
proc serpentine {entries stripe} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {$y / $stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_chains [expr {$scan_chains - 1}]
set core_flops [serpentine [dict get $flops clk_core] $stripe]
set axi_flops [serpentine [dict get $flops clk_axi] $stripe]
set chain_length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
if {$chain_length > $scan_chain_limit || [llength $axi_flops] > $scan_chain_limit} {
    flow_fail "chains too long: [llength $core_flops] clk_core flops in $core_chains chains, [llength $axi_flops] clk_axi flops in one"
}
if {![llength $axi_flops] || ![llength $core_flops]} {
    flow_fail "a clock has no scan flops"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
}
lappend chains $axi_flops

# PORT BUFFERS
proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst location} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $location x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set buffer [[ord::get_db] findMaster $buffer_cell]

# CHAINS
set chain 0
foreach members $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    place_near $in_buffer [port_location $scan_in]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $link

    foreach flop $members {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $link
        }
    }

    # The RTL ties each scan output low; that tie and its buffer give way to the chain.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set old [$iterm getInst]
        set input [$old findITerm A]
        set source [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $old
        if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
            set tie [[lindex [$source getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    place_near $out_buffer [port_location $scan_out]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm Y] connect $out_net

    puts "Scan chain $chain: [llength $members] flops"
    incr chain
}
