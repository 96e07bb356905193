# PLACEMENT GUIDES
# Each unit's cells start spread over its band, found by their module's instance name,
# and global placement goes on from there. The guides only set the start: cells may still
# move across band edges where wires pull them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_height [[[ord::get_db] findMaster $macro_master] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set parts [dict create \
    full [list [$core yMin] [$core yMax]] \
    north [list [expr {([$core yMin] + [$core yMax]) / 2}] [$core yMax]] \
    south [list [$core yMin] [expr {([$core yMin] + [$core yMax]) / 2}]] \
    middle [list [expr {[$core yMin] + $macro_height + $halo}] [expr {[$core yMax] - $macro_height - $halo}]]]
set edges [band_edges]

expr {srand(1)}
set seeded [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    foreach {unit guide} $placement_guides {
        if {![string match "$unit.*" $name]} continue
        lassign $guide band part
        lassign [dict get $edges $band] left right
        lassign [dict get $parts $part] low high
        set x [expr {round($left * $dbu + rand() * ($right - $left) * $dbu)}]
        set y [expr {round($low + rand() * ($high - $low - [[$inst getMaster] getHeight]))}]
        $inst setLocation [expr {min($x, round($right * $dbu) - [[$inst getMaster] getWidth])}] $y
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
