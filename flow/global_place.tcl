source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# GLOBAL PLACEMENT
source $flow_dir/guides.tcl
global_placement -skip_initial_place -timing_driven -density $place_density
report_stage global_place

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en gets its port buffer by
# hand; repair then builds its tree.
buffer_ports
insert_buffer -net scan_en -buffer_cell $buffer_cell -buffer_name scan_en_buffer -net_name scan_en_buffered
global_connect

save_stage global_place
