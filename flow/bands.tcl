# BANDS
# West to east: front end, ACS array, SRAM section, traceback and output. The SRAM section
# is at least four SRAMs with their pin channels wide; the other bands share the rest of
# the core width in the planned proportions. Returns {band {left right}} in microns.
proc band_edges {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_left [expr {double([$core xMin]) / $dbu}]
    set core_width [expr {double([$core dx]) / $dbu}]
    set macro_width [expr {double([[[ord::get_db] findMaster $::macro_master] getWidth]) / $dbu}]

    set plan_width [tcl::mathop::+ {*}[dict values $::band_plan]]
    set section_width [expr {max([dict get $::band_plan macros] * $core_width / $plan_width,
        [llength $::macro_rows_north] * ($macro_width + $::macro_channel))}]
    set logic_plan [expr {$plan_width - [dict get $::band_plan macros]}]

    set edges {}
    set x $core_left
    foreach {band width} $::band_plan {
        if {$band eq "macros"} {
            set width $section_width
        } else {
            set width [expr {$width * ($core_width - $section_width) / $logic_plan}]
        }
        dict set edges $band [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
    }
    return $edges
}
