# SCAN FLOP SWAP
# Every plain rising-edge flop becomes the scan flop of the same size and flavour. The
# scan flop has the same data, clock and inverted output pins, so the swap keeps the
# function while scan_en is low. The new instance takes the old name, so that registers
# still match the RTL. The reset synchronizers' stages stay plain flops, so that no
# chain passes through them.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} continue
    if {[string match $scan_skip_pattern [$inst getName]]} continue
    if {![dict exists $scan_flop_map $base]} {
        flow_fail "no scan flop for $master_name"
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $base]_$flavour]
    if {$scan_master eq "NULL"} {
        flow_fail "scan flop [dict get $scan_flop_map $base]_$flavour is not in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

if {!$swapped} {
    flow_fail "no flop was swapped for a scan flop"
}
puts "Scan swap: $swapped flops now scan flops"
