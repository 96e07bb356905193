set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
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
foreach lib [concat $::env(LIB_FILES_SLOW) $::env(MACRO_LIB)] {
    read_liberty $lib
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
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    file mkdir $::build/$name
    write_db $::build/$name/$::top.odb
    write_def $::build/$name/$::top.def
}

proc report_stage {name} {
    set report $::build/reports/$name.txt
    file mkdir [file dirname $report]
    report_design_area
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_wns > $::build/reports/$name.wns
    report_tns >> $::build/reports/$name.wns
    report_wns
    report_tns
}
