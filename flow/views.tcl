source [file join [file dirname [info script]] setup.tcl]

# One corner is loaded in this session, so that the timing view holds that corner's
# delays alone. The constraints have no set_driving_cell, which would add the input
# driver's delay to every arc of the view.
set corner [lindex $corners 0]
set ::clock_tree_built 1
load_stage final
read_extracted $build/views/${top}_$corner.spef

# VIEWS
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
