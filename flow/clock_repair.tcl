# CLOCK ARRIVALS AND SKEW REPAIR
# Procedures shared by the tree stage and the ECO stage.
proc clock_arrival_at {pin {corner slow}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((clk_core|clk_axi) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        flow_fail "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(fakeregfile|ICG)} [get_property $cell ref_name]]} continue
        if {[string match $::spare_prefix* [get_full_name $cell]]} continue
        lappend pins $pin
    }
    return $pins
}

# The first clock gate above a leaf, or above a register by its CLK pin
proc leaf_gate {inst {pin A}} {
    foreach cell [lindex [clock_path [$inst findITerm $pin]] 0] {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
    }
    return ""
}

# Arrivals of the clk_core registers at the slow corner by name, with the registers on each
# leaf and behind each gate. Returns each register's gate.
proc register_arrivals {} {
    set ::arrival [dict create]
    set ::behind_gate [dict create]
    set ::on_leaf [dict create]
    set register_gate [dict create]
    foreach pin [register_clock_pins clk_core] {
        set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set name [$register getName]
        dict set ::arrival $name [clock_arrival_at $pin slow]
        dict lappend ::on_leaf [[[[$register findITerm CLK] getNet] getFirstOutput] getInst] $name
        set gate [leaf_gate $register CLK]
        dict set register_gate $name $gate
        if {$gate ne ""} {
            dict lappend ::behind_gate $gate $name
        }
    }
    return $register_gate
}

# The gate of the latest register takes the next cell of cells after its own that is faster,
# as long as none of its registers passes the earliest. A swap moves the registers behind the
# gate by the change of its own delay.
proc gate_delay {name} {
    set edges [get_timing_edges -from [get_pins $name/CLK] -to [get_pins $name/GCLK]]
    tcl::mathfunc::max {*}[lmap edge $edges {get_property $edge delay_max_rise}]
}

proc shift_registers {names shift} {
    foreach name $names {
        dict set ::arrival $name [expr {[dict get $::arrival $name] + $shift}]
    }
}

proc register_ends {} {
    set early {"" 1e9}
    set late {"" -1e9}
    dict for {name time} $::arrival {
        if {$time < [lindex $early 1]} {
            set early [list $name $time]
        }
        if {$time > [lindex $late 1]} {
            set late [list $name $time]
        }
    }
    list {*}$early {*}$late
}

proc faster_gate {gate early cells} {
    if {$gate eq "" || $gate in $::sram_gates} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $gate]
    set before [gate_delay $gate]
    set names [dict get $::behind_gate $gate]
    set first [tcl::mathfunc::min {*}[lmap name $names {dict get $::arrival $name}]]
    set start [lsearch -exact $cells [[$inst getMaster] getName]]
    foreach cell [lrange $cells [expr {$start + 1}] end] {
        set builder [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set shift [expr {[gate_delay $gate] - $before}]
        if {$shift < -0.05 && $first + $shift >= $early} {
            shift_registers $names $shift
            return 1
        }
        $inst swapMaster $builder
    }
    return 0
}
