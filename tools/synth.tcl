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

# BUILD
# The cells depend on the order in which the gates are met, and any edit of the text draws them
# anew: release 1.3's RTL gave 34,606 cells at seed 0 and 34,895 at seed 1, the ACS array alone
# 352 more. Eight draws, of which the one that rates best by the layout estimate stands, keep
# a small edit from growing the units that it does not touch: release 1.3's RTL still gives
# its released netlist (seed 0 stands), and release 2.0's its smallest draw.
synthesize -stages $out_dir/stages -tries 8
report_results
report_cell_usage -flat
write_netlist -flat -paths $out_dir/$::env(TOP).v
