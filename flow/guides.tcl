# PLACEMENT GUIDES
# Each unit's cells start spread over its band, found by their module's instance name,
# and global placement goes on from there. The guides only set the start: cells may still
# move across band edges where wires pull them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_height [[[ord::get_db] findMaster $macro_master] getHeight]
set halo [expr {round($macro_halo * $dbu)}]

# Parts of a band run across it, in dbu, as pairs of low and high edges. Across bands along x
# they are halves of the core's height or the room between the SRAM rows. Across bands along
# y they are halves of its width, the strips beside the SRAM rows, or the east strip alone.
if {$band_axis eq "x"} {
    set parts [dict create \
        full [list [$core yMin] [$core yMax]] \
        north [list [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMax]] \
        south [list [$core yMin] [expr {([$core yMin] + [$core yMax]) / 2}]] \
        middle [list [expr {[$core yMin] + $macro_height + $halo}] [expr {[$core yMax] - $macro_height - $halo}]]]
} else {
    set sram_left [$core xMax]
    set sram_right [$core xMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram_left [expr {min($sram_left, [[$inst getBBox] xMin])}]
        set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
    }
    set west_strip_edge [expr {$sram_left - round($macro_channel * $dbu)}]
    set east_strip_edge [expr {$sram_right + $halo}]
    set parts [dict create \
        full [list [$core xMin] [$core xMax]] \
        west [list [$core xMin] [expr {([$core xMin] + [$core xMax]) / 2}]] \
        east [list [expr {([$core xMin] + [$core xMax]) / 2}] [$core xMax]] \
        sides [list [$core xMin] $west_strip_edge $east_strip_edge [$core xMax]] \
        east_side [list $east_strip_edge [$core xMax]]]
}
set edges [band_edges]

expr {srand(1)}
set seeded [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {unit guide} $placement_guides {
        if {![string match "$unit.*" $name]} continue
        lassign $guide band part
        if {$band_axis eq "x"} {
            lassign [dict get $edges $band] left right
            lassign [dict get $parts $part] low high
            set x [expr {round($left * $dbu + rand() * ($right - $left) * $dbu)}]
            set y [expr {round($low + rand() * ($high - $low - [[$inst getMaster] getHeight]))}]
            $inst setLocation [expr {min($x, round($right * $dbu) - [[$inst getMaster] getWidth])}] $y
        } else {
            # A part of several strips is drawn as one length laid end to end.
            lassign [dict get $edges $band] band_bottom band_top
            set y [expr {round($band_bottom * $dbu + rand() * ($band_top - $band_bottom) * $dbu)}]
            set cell_width [[$inst getMaster] getWidth]
            set strip_length 0
            foreach {strip_low strip_high} [dict get $parts $part] {
                incr strip_length [expr {$strip_high - $strip_low - $cell_width}]
            }
            set strip_offset [expr {rand() * $strip_length}]
            foreach {strip_low strip_high} [dict get $parts $part] {
                if {$strip_offset <= $strip_high - $strip_low - $cell_width} break
                set strip_offset [expr {$strip_offset - ($strip_high - $strip_low - $cell_width)}]
            }
            $inst setLocation [expr {round($strip_low + $strip_offset)}] \
                [expr {min($y, round($band_top * $dbu) - [[$inst getMaster] getHeight])}]
        }
        $inst setPlacementStatus PLACED
        dict incr seeded $unit
        break
    }
}
dict for {unit count} $seeded {
    puts "Guide: $count cells of $unit start in [dict get $placement_guides $unit]"
}

# REGIONS
# Cells held in a region start spread over its box.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set count 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set x [expr {round([$box xMin] + rand() * ([$box dx] - [$master getWidth]))}]
            set y [expr {round([$box yMin] + rand() * ([$box dy] - [$master getHeight]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "Region: $count cells start in [$region getName]"
}
