lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES_SLOW) {
    read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef -library $lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops, clock gates and the narrow cells are left to layout.
# Registers stay in LVT, the main flavour.
set_dont_use [concat $::env(DONT_USE_CELLS) {
    DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
}]

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Logic is optimised across module borders, but every cell of the larger units keeps its
# unit's instance path in its name, so that the layout can find the units by name.
set_flatten_separator .
set_keep_hierarchy -all -across -min_size 2000

# DESIGN
read_rtl -top $::env(TOP) {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat
write_netlist -flat -paths $out_dir/$::env(TOP).v
