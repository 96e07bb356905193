source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_sdc_strict $sdc_file
source $platform/setRC.tcl

source $flow_dir/scan_swap.tcl

# CORE SIZE
# The core is the slot of the settings, in whole rows and sites; the utilization that the
# netlist gives in it is reported, and the floorplan check holds it to its window.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Where an SRAM row stands flush with the north core edge, the height is a whole number of
# row groups, like the margin, so that the row is on the M4 tracks as the south row is.
if {$core_rows % $core_row_group} {
    flow_fail "core_rows $core_rows is no whole number of $core_row_group-row groups"
}
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "Core: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d sites by %d rows), utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $sites $rows \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$core_urx + $core_margin}] [expr {$core_ury + $core_margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# BANDS
set macro_width [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[[ord::get_db] findMaster $macro_master] getHeight]) / $dbu}]
set band_edge [band_edges]
dict for {band edge} $band_edge {
    puts [format "Band %-7s %s %7.2f to %7.2f um" $band $band_axis {*}$edge]
}

# SRAMS
# Two rows of SRAMs stand against the north and south edges of the SRAM section, each SRAM at
# the east end of its slot so that its pin channel opens to the west. With bands along x the
# section is the macro band at the core's full height, so the rows are flush with the core
# edges. With bands along y it is the macro band's height, and the rows are centred across
# the core with their SRAMs side by side.
# place_macro moves them onto the M4 tracks, which their pins need; the core margin and the
# band edges are chosen so that the rows are on the tracks already.
# The router reaches the pins, 24 nm squares beside the SRAM's M4 rails, only where an M5
# track crosses them macro_pin_track in from the west edge, so each SRAM takes the
# nearest site that puts one there.
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}
set via_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
proc pin_track_site {x} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set offset [expr {round($::macro_pin_track * $dbu)}]
    for {set step 0} {$step < 16} {incr step} {
        foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
            if {[lsearch -exact -integer $::via_tracks [expr {round($candidate * $dbu) + $offset}]] >= 0} {
                return $candidate
            }
        }
    }
    flow_fail "no site near $x um puts an M5 track on the SRAM pins"
}
if {$band_axis eq "x"} {
    lassign [dict get $band_edge macros] section_left section_right
    set north_y [expr {$core_ury - $macro_height}]
    set south_y $core_lly
} else {
    set section_width [expr {[llength $macro_rows_north] * ($macro_width + $macro_channel)}]
    set section_left [expr {($core_llx + $core_urx - $section_width) / 2}]
    set section_right [expr {$section_left + $section_width}]
    lassign [dict get $band_edge macros] south_y section_top
    set north_y [expr {$section_top - $macro_height}]
}
set slot_width [expr {($section_right - $section_left) / [llength $macro_rows_north]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
foreach {wrappers y} [list $macro_rows_north $north_y $macro_rows_south $south_y] {
    set slot 0
    foreach wrapper $wrappers {
        set macro [lsearch -all -inline -glob $macros "$wrapper.*"]
        if {[llength $macro] != 1} {
            flow_fail "expected one $macro_master in $wrapper, found [llength $macro]"
        }
        set x [expr {$section_left + ($slot + 1) * $slot_width - $macro_width}]
        set x [pin_track_site [expr {$core_llx + [snap [expr {$x - $core_llx}] $site_width]}]]
        place_macro -macro_name [lindex $macro 0] -location [list $x $y] \
            -orientation $macro_orientation
        incr slot
    }
}
# The pin channels keep a soft blockage: global placement leaves them to the wires into
# the SRAM pins, while repair can still put buffers there.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -soft -region [list [expr {double([$box xMin]) / $dbu - $macro_channel}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
}
check_macros

# TAPS
# Rows stop a halo short of each SRAM. No SRAM leaves a row shorter than a tap between
# itself and a core edge, so every row piece gets its taps.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin keeps the place that the PHY's slot gives it, from the outline's pin plan
# beside its settings, so that a new netlist moves no pin. The plan's size must be the die's.
set pin_count 0
set pin_file [open [file join [file dirname [file normalize $::env(OUTLINE_SETTINGS)]] $pin_plan]]
set die_width [expr {$core_urx + $core_margin}]
set die_height [expr {$core_ury + $core_margin}]
set plan_size {}
foreach line [split [read $pin_file] \n] {
    if {[regexp {^size (\S+) (\S+)$} $line -> plan_width plan_height]} {
        set plan_size [list $plan_width $plan_height]
        if {abs($plan_width - $die_width) > 0.0005 || abs($plan_height - $die_height) > 0.0005} {
            flow_fail [format "%s is for a die of %s x %s um, not %.3f x %.3f" \
                $pin_plan $plan_width $plan_height $die_width $die_height]
        }
    }
    if {![regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr pin_count
}
close $pin_file
if {![llength $plan_size]} {
    flow_fail "$pin_plan gives no size"
}
set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
if {$pin_count != $signal_ports} {
    flow_fail "$pin_plan places $pin_count pins, the netlist has $signal_ports signal ports"
}
puts "Pins: $pin_count placed from $pin_plan"

# OUTPUT REGISTER
# The output register is held in a region against the edge of the sb pins, level with them, so
# that each soft bit leaves from a flop beside its pin. Left to placement, these flops sat
# 20 um and more inward, toward the LIFOs. The region is inclusive, so other cells may still
# be placed in it.
set pin_rows {}
set pin_columns {}
foreach bterm [$block getBTerms] {
    if {[string match sb_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pin_rows [$box yMin] [$box yMax]
        lappend pin_columns [$box xMin] [$box xMax]
    }
}
set die [$block getDieArea]
set east_gap [expr {[$die xMax] - [tcl::mathfunc::max {*}$pin_columns]}]
set south_gap [expr {[tcl::mathfunc::min {*}$pin_rows] - [$die yMin]}]
set output_edge [expr {$east_gap < $south_gap ? "east" : "south"}]
set margin [expr {round($output_region_margin * $dbu)}]
set region [odb::dbRegion_create $block output_register]
if {$output_edge eq "east"} {
    odb::dbBox_create $region [expr {round(($core_urx - $output_region_width) * $dbu)}] \
        [expr {max(round($core_lly * $dbu), [tcl::mathfunc::min {*}$pin_rows] - $margin)}] \
        [expr {round($core_urx * $dbu)}] \
        [expr {min(round($core_ury * $dbu), [tcl::mathfunc::max {*}$pin_rows] + $margin)}]
} else {
    odb::dbBox_create $region [expr {max(round($core_llx * $dbu), [tcl::mathfunc::min {*}$pin_columns] - $margin)}] \
        [expr {round($core_lly * $dbu)}] \
        [expr {min(round($core_urx * $dbu), [tcl::mathfunc::max {*}$pin_columns] + $margin)}] \
        [expr {round(($core_lly + $output_region_width) * $dbu)}]
}
set group [odb::dbGroup_create $region output_register]
foreach inst [$block getInsts] {
    if {[string match $output_register.* [$inst getName]]} {
        $group addInst $inst
    }
}
if {![llength [$group getInsts]]} {
    flow_fail "no cell of $output_register for its region"
}
set output_cells [llength [$group getInsts]]

# The sign select stands between the output flops and the sb_llr pins, and the LLR_NEG flop
# drives it, so the whole fan-in cone of each of output_cone_ports, back to the registers that
# start it, joins the region.
proc fanin_cone {net} {
    set cone [dict create]
    set nets [list $net]
    for {set depth 0} {[llength $nets] && $depth < 32} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $nets]} {
        flow_fail "the fan-in cone of [[lindex $nets 0] getName] is deeper than 32 cells"
    }
    return [dict values $cone]
}
set cone_cells {}
set cone_registers {}
set cone_ports 0
foreach bterm [$block getBTerms] {
    if {![string match $output_cone_ports [$bterm getName]]} continue
    incr cone_ports
    foreach inst [fanin_cone [$bterm getNet]] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            lappend cone_cells [$inst getName]
        }
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend cone_registers [$inst getName]
        }
    }
}
if {!$cone_ports} {
    flow_fail "no port matches $output_cone_ports"
}
set cone_registers [lsort -unique $cone_registers]
set outside [lsearch -all -inline -not -glob $cone_registers $output_register.*]
if {![llength $outside]} {
    flow_fail "no register outside $output_register drives $output_cone_ports: the sign select is missing"
}
puts "Region: $output_cells cells of $output_register and [llength $cone_cells] cells of the\
    cones of $cone_ports ports ([llength $cone_registers] registers, [join $outside {, }] among them)\
    against the $output_edge edge"

# POWER GRID
source $flow_dir/power.tcl
check_supplies $build/reports -floorplanning

save_stage floorplan
source $flow_dir/feed_points.tcl
