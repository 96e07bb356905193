set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(OUTLINE_SETTINGS)
source $flow_dir/checks.tcl
source $flow_dir/bands.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set top $::env(TOP)
set sdc_file $::env(SDC)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
# Hold is repaired against the fast corner in the same session, so both corners are
# loaded unless CORNERS names one (the timing views are written a corner at a time). The
# SRAM has one view, which serves both.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(LIB_FILES_[string toupper $corner]) $::env(MACRO_LIB)] {
        read_liberty -corner $corner $lib
    }
}

# CELL CHOICE
# The narrow cells crowd the pins, DFFHQx4 has no scan twin, and registers and clock
# gates are chosen by synthesis and the scan swap alone. Registers stay in LVT.
set_dont_use [concat $::env(DONT_USE_CELLS) {
    DFFHQx4_* DFFLQ* DHL* DLL* ICG* SDFL*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
}]

proc load_stage {name} {
    read_db $::build/$name/$::top.odb
    read_constraints
}

proc read_constraints {} {
    read_sdc_strict $::sdc_file
    source $::platform/setRC.tcl
    # Clock nets are routed on M4 to M7, so they are estimated at M5's resistance, a third
    # of the platform's mixed figure.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Extracted parasitics reach the timer through a SPEF file. The constraints are read
# again on them, so that port budgets count from the register nearest the mean clock
# arrival of the routed tree, as sign-off takes it.
proc read_extracted {spef} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_constraints
}

proc save_stage {name} {
    file mkdir $::build/$name
    write_db $::build/$name/$::top.odb
    write_def $::build/$name/$::top.def
}

# Placed cells leave out fill, taps and the SRAMs. A hold buffer sits on a scan hop when
# every pin behind it is a scan input, and within a leaf when the flop that drives it and
# the flops that it feeds share their clock net.
proc report_cells {} {
    set counts [dict create placed 0 tree 0 gates 0 within 0 between 0 functional 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL)} $master]} continue
        dict incr counts placed
        set name [$inst getName]
        if {[string match ICG* $master]} {
            dict incr counts gates
        } elseif {[regexp {^(clkbuf_|clk_axi_trim)|\.clock_buffer$} $name]} {
            dict incr counts tree
        } elseif {[string match hold* $name]} {
            dict incr counts [hold_buffer_kind $inst]
        }
    }
    puts [format "Cells: %d placed, %d tree buffers, %d clock gates" \
        [dict get $counts placed] [dict get $counts tree] [dict get $counts gates]]
    puts [format "Hold buffers: %d, of them %d on scan hops within a leaf, %d on scan hops between leaves, %d functional" \
        [expr {[dict get $counts within] + [dict get $counts between] + [dict get $counts functional]}] \
        [dict get $counts within] [dict get $counts between] [dict get $counts functional]]
}

proc hold_buffer_kind {inst} {
    set source $inst
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [[[$source findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set source [$driver getInst]
    }
    set loads {}
    set stack [list $inst]
    while {[llength $stack]} {
        set repeater [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set net [[$repeater findITerm Y] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return functional
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend stack [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                return functional
            } else {
                lappend loads $iterm
            }
        }
    }
    if {![llength $loads]} {
        return functional
    }
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        return between
    }
    set leaf [[[$driver getInst] findITerm CLK] getNet]
    foreach iterm $loads {
        if {[[[$iterm getInst] findITerm CLK] getNet] ne $leaf} {
            return between
        }
    }
    return within
}

proc report_stage {name} {
    set report $::build/reports/$name.txt
    file mkdir [file dirname $report]
    report_design_area
    report_cells
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 3 >> $report
    set summary $::build/reports/$name.wns
    report_wns > $summary
    report_tns >> $summary
    report_worst_slack -max -digits 1 >> $summary
    report_worst_slack -min -digits 1 >> $summary
    report_tns -min -digits 1 >> $summary
    set handle [open $summary]
    puts [string trim [read $handle]]
    close $handle
}
