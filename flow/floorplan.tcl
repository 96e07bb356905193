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

# The height is a whole number of row groups, like the margin, so that the north SRAM row
# stands on the M4 tracks flush with the core edge, as the south row does.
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
    puts [format "Band %-7s x %7.2f to %7.2f um" $band {*}$edge]
}

# SRAMS
# Port A's SRAMs stand in a row against the north edge and port B's against the south
# edge, each at the east end of its slot so that its pin channel opens to the west.
# place_macro moves them onto the M4 tracks, which their pins need; the core margin is
# chosen so that both rows are on the tracks already and stay flush with the edges.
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
lassign [dict get $band_edge macros] section_left section_right
set slot_width [expr {($section_right - $section_left) / [llength $macro_rows_north]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
foreach {wrappers y} [list $macro_rows_north [expr {$core_ury - $macro_height}] \
                           $macro_rows_south $core_lly] {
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
# Rows stop a halo short of each SRAM. The SRAM rows sit flush with the core edge, so no
# short row is left between an SRAM and the edge without a tap.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal pin keeps the place that the PHY's slot gives it, from release 1.3's hand-off
# LEF, so that a new netlist moves no pin.
set pin_count 0
set pin_file [open [file join $flow_dir $pin_plan]]
foreach line [split [read $pin_file] \n] {
    if {![regexp {^pin (\S+) \S+ SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer x0 y0 x1 y1]} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr pin_count
}
close $pin_file
set signal_ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] eq "SIGNAL" ? $bterm : [continue]}}]]
if {$pin_count != $signal_ports} {
    flow_fail "$pin_plan places $pin_count pins, the netlist has $signal_ports signal ports"
}
puts "Pins: $pin_count placed from $pin_plan"

# OUTPUT REGISTER
# The output register is held in a region against the east edge, level with the sb pins, so
# that each soft bit leaves from a flop beside its pin. Left to placement, these flops sat
# 20 um and more inward, toward the LIFOs. The region is inclusive, so other cells may still
# be placed in it.
set pin_rows {}
foreach bterm [$block getBTerms] {
    if {[string match sb_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pin_rows [$box yMin] [$box yMax]
    }
}
set margin [expr {round($output_region_margin * $dbu)}]
set region [odb::dbRegion_create $block output_register]
odb::dbBox_create $region [expr {round(($core_urx - $output_region_width) * $dbu)}] \
    [expr {max(round($core_lly * $dbu), [tcl::mathfunc::min {*}$pin_rows] - $margin)}] \
    [expr {round($core_urx * $dbu)}] \
    [expr {min(round($core_ury * $dbu), [tcl::mathfunc::max {*}$pin_rows] + $margin)}]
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
    against the east edge"

# POWER GRID
source $flow_dir/power.tcl
check_supplies $build/reports -floorplanning

save_stage floorplan
source $flow_dir/feed_points.tcl
