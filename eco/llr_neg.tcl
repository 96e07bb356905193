source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/scan_order.tcl

# START
# Release 1.3's final database, fill included. No cell is added, removed, moved or resized:
# the change is made of spare cells, reconnected, and of new wires.
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/final $build/reports

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "no cell $name"
    }
    return $inst
}

proc net_at {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow_fail "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is unused while its output drives nothing.
proc unused_spare {inst} {
    if {![string match $::spare_prefix* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    expr {![string match TIE* [[$inst getMaster] getName]]}
}

proc spares_by_type {} {
    set counts [dict create]
    foreach inst [$::block getInsts] {
        if {[unused_spare $inst]} {
            dict incr counts [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
        }
    }
    return $counts
}

# OUTPUT PATHS BEFORE THE CHANGE
# Each path's slack at the slow corner, beside the unused spares within 20 um of its flop.
read_extracted $build/reports/eco_start.spef
set reach [expr {round($spare_reach * $dbu)}]
puts "ECO: output paths before the change, slack at the slow corner and spares within $spare_reach um"
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [find_inst "u_output.sb_llr\[$bit\]\$_DFF_P_"]
    set path [lindex [find_timing_paths -path_delay max -to [get_ports "sb_llr\[$bit\]"] -group_path_count 1] 0]
    lassign [centre $flop] flop_x flop_y
    set near [dict create]
    foreach inst [$block getInsts] {
        if {![unused_spare $inst]} continue
        lassign [centre $inst] x y
        if {abs($x - $flop_x) <= $reach && abs($y - $flop_y) <= $reach} {
            dict incr near [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
        }
    }
    puts [format "ECO: sb_llr\[%d\] %+.1f ps, %s" $bit [get_property $path slack] \
        [join [lmap {cell count} $near {list $count $cell}] {, }]]
}

# SPARE USE
# The router follows every change from here on, so that it routes the new nets and those
# whose pins change. Each gate of the change takes the nearest unused spare of its cell to the place given.
# Its dont_touch is cleared first, since a reconnection stops on a dont_touch cell, and its
# inputs leave the tie net, whose dont_touch is lifted only for that.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
set used {}
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}

proc nearest {insts x y} {
    set best {}
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    lindex $best 0
}

proc take_spare {cell x y} {
    set free {}
    foreach inst [$::block getInsts] {
        if {[string match ${cell}_* [[$inst getMaster] getName]] && [unused_spare $inst] &&
            [lsearch -exact $::used $inst] < 0} {
            lappend free $inst
        }
    }
    if {![llength $free]} {
        flow_fail "no unused spare $cell left"
    }
    set inst [nearest $free $x $y]
    lappend ::used $inst
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        touch $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
    return $inst
}

# A gate of the change: cell, input nets in pin order, the name of its output net and the
# place that it serves.
proc gate {cell pins inputs name place} {
    lassign $place x y
    set inst [take_spare $cell $x $y]
    foreach pin $pins net $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [odb::dbNet_create $::block eco_$name]
    [$inst findITerm Y] connect $output
    touch $output
    puts [format "ECO: %-24s %-22s %s" $name [$inst getName] [join [lmap net $inputs {$net getName}] {, }]]
    return $output
}

# CSR NETS
# The CTRL write reuses the load term of the enable flops: their AO221 takes load, the new
# byte and the reset on A1, A2 and C, and the inverted load with the old value on B.
set enable [find_inst "u_csr.enable\[0\]\$_DFFE_PP_"]
set enable_logic [[[net_at $enable D] getFirstOutput] getInst]
if {![string match AO221* [[$enable_logic getMaster] getName]]} {
    flow_fail "u_csr.enable\[0\] is loaded through [[$enable_logic getMaster] getName], not an AO221"
}
set load [net_at $enable_logic A1]
set load_n [net_at $enable_logic B2]
set axi_reset [net_at $enable_logic C]
set byte_2_n [net_at [find_inst "u_csr.write_byte\[2\]\$_DFFE_PP_"] QN]
set read_held_n [net_at [find_inst "u_csr.read_address_held\$_DFFE_PP_"] QN]
set read_word_n [lmap bit {0 1 2 3 4 5} { net_at [find_inst "u_csr.read_word\[$bit\]\$_DFFE_PP_"] QN }]
set read_data [find_inst "u_csr.s_axi_rdata\[2\]\$_DFFE_PP_"]
set csr_place [centre $enable]

# LLR_NEG FLOP
# The spare flop nearest the CTRL register among those on a clk_axi leaf, or else the
# nearest of all, which then moves to the nearest clk_axi leaf.
set axi_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFHx1_* [[$inst getMaster] getName]] && [unused_spare $inst] &&
        [clock_source [$inst findITerm CLK]] eq "clk_axi"} {
        lappend axi_flops $inst
    }
}
set flop_place [expr {[llength $axi_flops] ? [centre [nearest $axi_flops {*}$csr_place]] : $csr_place}]
set flop [take_spare SDFHx1 {*}$flop_place]
set clock [net_at $flop CLK]
if {[clock_source [$flop findITerm CLK]] ne "clk_axi"} {
    set best {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*clk_axi [$net getName]]} continue
        set box [$net getTermBBox]
        lassign [centre $flop] x y
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    touch $clock
    [$flop findITerm CLK] disconnect
    set clock [lindex $best 0]
    [$flop findITerm CLK] connect $clock
    touch $clock
    puts "ECO: [$flop getName] moved to [$clock getName]"
} else {
    puts "ECO: [$flop getName] stays on [$clock getName], a clk_axi leaf"
}
# The flop keeps its spare name. The equivalence check reads the register's RTL name for it.
set names [open $build/final/register_names.txt w]
puts $names "[$flop getName] u_csr.llr_negate\$_DFFE_PP_"
close $names
set llr_neg_n [odb::dbNet_create $block eco_llr_neg_n]
[$flop findITerm QN] connect $llr_neg_n
touch $llr_neg_n

# CTRL WRITE
# D = load ? (reset released and byte bit 2) : LLR_NEG
set new_value [gate NOR2x1 {A B} [list $axi_reset $byte_2_n] new_value $csr_place]
set llr_neg [gate INVx1 {A} [list $llr_neg_n] llr_neg $csr_place]
set next [gate AO22x1 {A1 A2 B1 B2} [list $load $new_value $load_n $llr_neg] llr_neg_next $csr_place]
[$flop findITerm D] connect $next

# CTRL READ-BACK
# rdata[2] takes LLR_NEG on a read of CTRL (address 0), which read 0 there before.
set word_01 [gate NAND2x1 {A B} [lrange $read_word_n 0 1] read_word_01 $csr_place]
set word_23 [gate NAND2x1 {A B} [lrange $read_word_n 2 3] read_word_23 $csr_place]
set word_45 [gate NAND2x1 {A B} [lrange $read_word_n 4 5] read_word_45 $csr_place]
set word_low [gate NOR2x1 {A B} [list $word_01 $word_23] read_word_low $csr_place]
set ctrl_negate [gate NOR2x1 {A B} [list $word_45 $llr_neg_n] read_ctrl_negate $csr_place]
set read_now [gate NOR2x1 {A B} [list $read_held_n $axi_reset] read_now $csr_place]
set read_later [gate INVx1 {A} [list $read_now] read_later $csr_place]
set ctrl_read_n [gate NAND2x1 {A B} [list $word_low $ctrl_negate] read_ctrl_n $csr_place]
set read_bit [gate NOR2x1 {A B} [list $ctrl_read_n $read_later] read_bit $csr_place]
set old_data [net_at $read_data D]
[$read_data findITerm D] disconnect
touch $old_data
set data_n [gate NOR2x1 {A B} [list $old_data $read_bit] read_data_n $csr_place]
set data [gate INVx1 {A} [list $data_n] read_data [centre $read_data]]
[$read_data findITerm D] connect $data

# SCAN
# The flop joins chain 15 in front of the chain's flop nearest it on its own leaf, whose
# scan input it takes over, so that the new hop needs no hold buffer.
set chain_flops {}
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]] || [unused_spare $inst]} continue
    lappend chain_flops $inst
}
if {![llength $chain_flops]} {
    flow_fail "no chain 15 flop on [$clock getName] for [$flop getName]"
}
set next_flop [nearest $chain_flops {*}[centre $flop]]
set scan_in [net_at $next_flop SI]
[$next_flop findITerm SI] disconnect
[$flop findITerm SI] connect $scan_in
[$next_flop findITerm SI] connect $llr_neg_n
[$flop findITerm SE] connect [net_at $next_flop SE]
touch $scan_in
touch [net_at $next_flop SE]
puts "ECO: [$flop getName] joins chain 15 ahead of [$next_flop getName]"

# LLR SIGN
# Bit i of each field is inverted when LLR_NEG is set and any lower bit is 1. The output
# flops give the inverted bit on QN, and the inverter behind each gives the true bit to the
# output buffer. The new bits go to the output buffers, for bits 1 to 5 of each field.
# The flop's own output is weak and stays local: a buffer beside it drives the 80 um to the
# output register, where each field has its own inverter.
set llr_neg_far [gate BUFx2 {A} [list $llr_neg_n] llr_neg_far $csr_place]
foreach field {0 6} {
    set bits {}
    set bits_n {}
    set buffers {}
    for {set index 0} {$index < 6} {incr index} {
        set bit [expr {$field + $index}]
        set port_net [[$block findBTerm "sb_llr\[$bit\]"] getNet]
        set buffer [[$port_net getFirstOutput] getInst]
        set true_bit [net_at $buffer A]
        set inverter [[$true_bit getFirstOutput] getInst]
        set flop_n [net_at $inverter A]
        if {![string match INV* [[$inverter getMaster] getName]] ||
            [[$flop_n getFirstOutput] getInst] ne [find_inst "u_output.sb_llr\[$bit\]\$_DFF_P_"]} {
            flow_fail "sb_llr\[$bit\] is not driven from its output flop through an inverter and a buffer"
        }
        lappend bits $true_bit
        lappend bits_n $flop_n
        lappend buffers $buffer
    }
    lassign $bits b0 b1 b2 b3 b4 b5
    lassign $bits_n n0 n1 n2 n3 n4 n5
    set place [centre [lindex $buffers 3]]
    set negate [gate INVx1 {A} [list $llr_neg_far] llr${field}_negate $place]

    # Any lower bit set, as or_K over bits 0 to K-1 and its inverse none_K
    set or_2 [gate NAND2x1 {A B} [list $n0 $n1] llr${field}_or_2 $place]
    set none_3 [gate NOR2x1 {A B} [list $or_2 $b2] llr${field}_none_3 $place]
    set or_4 [gate NAND2x1 {A B} [list $none_3 $n3] llr${field}_or_4 $place]
    set none_5 [gate NOR2x1 {A B} [list $or_4 $b4] llr${field}_none_5 $place]

    # Inversion of each bit, true or inverted by the cell at hand
    set flip_1_n [gate NAND2x1 {A B} [list $negate $b0] llr${field}_flip_1_n $place]
    set flip_2_n [gate NAND2x1 {A B} [list $negate $or_2] llr${field}_flip_2_n $place]
    set flip_3 [gate NOR2x1 {A B} [list $llr_neg_far $none_3] llr${field}_flip_3 $place]
    set flip_4_n [gate NAND2x1 {A B} [list $negate $or_4] llr${field}_flip_4_n $place]
    set flip_5 [gate NOR2x1 {A B} [list $llr_neg_far $none_5] llr${field}_flip_5 $place]

    # Output bits: an inverted bit against an inverted flip, or against a true one
    set outputs [list \
        [gate XOR2x1 {A B} [list $n1 $flip_1_n] llr${field}_bit_1 $place] \
        [gate XOR2x1 {A B} [list $n2 $flip_2_n] llr${field}_bit_2 $place] \
        [gate XNOR2x1 {A B} [list $n3 $flip_3] llr${field}_bit_3 $place] \
        [gate XOR2x1 {A B} [list $n4 $flip_4_n] llr${field}_bit_4 $place] \
        [gate XNOR2x1 {A B} [list $n5 $flip_5] llr${field}_bit_5 $place]]
    foreach buffer [lrange $buffers 1 end] output $outputs true_bit [lrange $bits 1 end] {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $output
        touch $true_bit
    }
}

# ROUTES
# Only the touched nets lose their wires and are routed again. The cells and fill stay.
set rerouted 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_llr_neg_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
puts "ECO: [llength $used] spares used, [llength $touched] nets touched, $rerouted of them had wires"
puts "Router violations: [detailed_route_num_drvs]"
global_connect

# RESULT
check_placement -verbose
check_supplies $build/reports
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/final/$top.v
write_sdc $build/final/$top.sdc
read_extracted $build/final/$top.spef
for {set bit 0} {$bit < 12} {incr bit} {
    set path [lindex [find_timing_paths -path_delay max -to [get_ports "sb_llr\[$bit\]"] -group_path_count 1] 0]
    puts [format "ECO: sb_llr\[%d\] %+.1f ps after the change, from %s" $bit [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
puts "ECO: spares left: [join [lmap {cell count} [spares_by_type] {list $count $cell}] {, }]"
report_stage eco_llr_neg
