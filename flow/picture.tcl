# OpenROAD draws without its window here, so the display cannot be set up: the supply
# wires, which would hide the cells, are taken out of this session before the picture.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach net {VDD VSS} {
    [[ord::get_db_block] findNet $net] destroySWires
}
save_image -resolution 0.1 $::env(PICTURE)
