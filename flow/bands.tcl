# BANDS
# The bands follow the data flow along band_axis: west to east (x) or north to south (y). The
# SRAM section is at least as deep as its SRAM rows need; the other bands share the rest of
# the core in the planned proportions. Returns {band {low high}} in microns along the axis.
proc band_edges {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set macro_width [expr {double([[[ord::get_db] findMaster $::macro_master] getWidth]) / $dbu}]
    set macro_height [expr {double([[[ord::get_db] findMaster $::macro_master] getHeight]) / $dbu}]

    # Along x the section holds each row's SRAMs side by side with their pin channels. Along y
    # it holds the two rows, a halo of each between them.
    if {$::band_axis eq "x"} {
        set core_left [expr {double([$core xMin]) / $dbu}]
        set core_width [expr {double([$core dx]) / $dbu}]
        set section_floor [expr {[llength $::macro_rows_north] * ($macro_width + $::macro_channel)}]
    } else {
        set core_top [expr {double([$core yMax]) / $dbu}]
        set core_width [expr {double([$core dy]) / $dbu}]
        set section_floor [expr {2 * ($macro_height + $::macro_halo)}]
    }

    set plan_width [tcl::mathop::+ {*}[dict values $::band_plan]]
    set section_width [expr {max([dict get $::band_plan macros] * $core_width / $plan_width, $section_floor)}]
    set logic_plan [expr {$plan_width - [dict get $::band_plan macros]}]

    set edges {}
    if {$::band_axis eq "x"} {
        set x $core_left
    } else {
        set y $core_top
    }
    foreach {band width} $::band_plan {
        if {$band eq "macros"} {
            set width $section_width
        } else {
            set width [expr {$width * ($core_width - $section_width) / $logic_plan}]
        }
        if {$::band_axis eq "x"} {
            dict set edges $band [list $x [expr {$x + $width}]]
            set x [expr {$x + $width}]
        } else {
            dict set edges $band [list [expr {$y - $width}] $y]
            set y [expr {$y - $width}]
        }
    }
    return $edges
}
