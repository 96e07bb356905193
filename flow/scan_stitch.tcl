# SCAN STITCHING
# A first order along a serpentine through the placed block, with the port buffers of each
# chain. The chains are stitched again by clock leaf once the tree is built.
source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
set flops [scan_flops_by_clock]

# SERPENTINE ORDER
# Stripes a few rows high run east and west in turn, so that neighbours in a chain stand
# near each other.
set stripe [expr {round(5.4 * $dbu)}]
set chains [cut_chains [serpentine [dict get $flops clk_core] $stripe] \
    [serpentine [dict get $flops clk_axi] $stripe]]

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

    set link [link_chain $link $members]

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
