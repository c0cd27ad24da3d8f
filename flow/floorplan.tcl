# Floorplan of fansipan_vaa
source flow/settings.tcl

# Floorplan settings
# The outline is fixed at RTL freeze. It was computed from the frozen netlist's
# area at 52% starting utilization and a 2.2:1 rectangle (the specification's
# Floorplan, Outline), and is reported against the current netlist below.
set core_width 219.834
set core_height 100.170
set utilization 0.52
set aspect_ratio 2.2
set core_margin 2.16
set macro_halo 2.0
set bank_channel 12.0
set gap_strip 13.5
set region_density 0.50
set tap_distance 25

# Instance paths, matched against the flat names
set cossin_pattern */cossin_table/macro
set plane_pattern {/planes\\?\[([0-5])\\?\]\.plane_sram/macro$}
set window_members {window/*}
set predictor_members {predictor/*}
set packer_members {output_packer/*}
# The gap table's entry registers sit in its pin strip, outside the regions.
set region_exclude {predictor/gap_table/* predictor/table_entry* predictor/head_entry* predictor/table_gate/* predictor/head_gate/*}

# Power grid straps: layer, width, spacing, pitch, offset (um)
set straps {
    M5 0.12 0.072 5.4 0.300
    M6 0.288 0.096 5.4 0.513
    M7 0.544 0.544 21.6 2.0
    M8 1.6 1.6 21.6 2.0
    M9 1.6 1.6 21.6 5.0
}

set out $build_dir/floorplan
file mkdir $out

# Netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_replace.tcl

# Starting utilization of the fixed outline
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
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
# The computation that gave the fixed outline, repeated on the current netlist
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set computed_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set computed_width [expr {ceil($core_area / $computed_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.1f%% of the fixed %.3f x %.3f um core" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_width $core_height]
puts [format "floorplan: this netlist alone would give a %.3f x %.3f um core" $computed_width $computed_height]
foreach {name length unit} [list width $core_width $site_width height $core_height $row_height] {
    set steps [expr {$length / $unit}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "floorplan: core $name $length um is not a whole number of ${unit}-um steps"
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Routing layers
# Signals and clocks stay on M2 to M7, so M8 and M9 are left to the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros by master and instance path
set planes {}
set cossin_table {}
set channel_table {}
set gap_table {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            lappend channel_table $inst
        }
        fakeram7_64x256 {
            lappend gap_table $inst
        }
        fakeram7_256x32 {
            if {[string match $cossin_pattern $name]} {
                lappend cossin_table $inst
            } elseif {[regexp $plane_pattern $name -> plane]} {
                dict set planes $plane $inst
            } else {
                error "floorplan: no place for macro $name"
            }
        }
    }
}
if {[llength $channel_table] != 1 || [llength $cossin_table] != 1 || [llength $gap_table] != 1 || [dict size $planes] != 6} {
    error "floorplan: expected one channel, cosine/sine and gap table and six planes"
}

# Macro row along the north edge, west to east
# Pins are on the macro's west edge in R0, with clock, control and address at
# the top. R180 turns them east and MX keeps them west, both with the control
# pins at the bottom, next to the logic. Planes 0 to 2 are bank 0 and 3 to 5
# bank 1, so each pair is plane k facing plane k+3 across a channel, and the
# pinless backs of neighbouring pairs abut.
set row [list \
    [lindex $channel_table 0] R180 $bank_channel \
    [lindex $cossin_table 0] MX 0]
foreach plane {0 1 2} {
    lappend row [dict get $planes $plane] R180 $bank_channel
    lappend row [dict get $planes [expr {$plane + 3}]] MX 0
}
lappend row [lindex $gap_table 0] R180 $gap_strip

set row_width 0.0
foreach {inst orientation gap} $row {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu) + $gap}]
}
set x [expr {$core_right - $row_width}]
if {$x < $core_left + 20} {
    error "floorplan: macro row ($row_width um) does not fit the core ($core_width um)"
}

# Each macro's top meets the core's top edge, lowered to put its M4 pins on
# the M4 tracks.
set m4_pitch 0.048
set m4_offset 0.012
foreach {inst orientation gap} $row {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set lift [expr {fmod($core_top - $pin_y - $m4_offset, $m4_pitch)}]
    set y [expr {$core_top - $height - $lift}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $gap}]
}

# Taps and end caps, with rows cut back from the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The south edge follows the interconnect stop's order on M5, spread over the
# core's width. The west edge holds the register port at the top, the clocks
# and resets at the middle of the logic band (the core_clk trunk runs east
# from there) and scan below, on M4.
set pin_depth 0.192
set south_pins {}
set list_file [open flow/south_pin_order.txt]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south_pins $line
}
close $list_file
set m5_pitch 0.048
set m5_offset 0.012
set step [expr {$core_width / ([llength $south_pins] + 1)}]
set index 1
foreach pin $south_pins {
    set x [expr {$core_left + $index * $step}]
    set x [expr {round(($x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    incr index
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc place_west_pins {pins top bottom} {
    global m4_pitch m4_offset pin_depth
    set step [expr {($top - $bottom) / ([llength $pins] + 1)}]
    set index 1
    foreach pin $pins {
        set y [expr {$top - $index * $step}]
        set y [expr {round(($y - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset}]
        place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
        incr index
    }
}
set band_top [expr {[[[lindex $channel_table 0] getBBox] yMin] / double($dbu) - $macro_halo}]
set band_middle [expr {($core_bottom + $band_top) / 2.0}]
set register_pins [concat cfg_req cfg_write [bus cfg_addr 16] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
set clock_pins {cfg_clk cfg_rst_n core_rst_n core_clk}
set scan_pins [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
place_west_pins $register_pins [expr {$core_top - 2}] [expr {$band_middle + 3}]
place_west_pins $clock_pins [expr {$band_middle + 2.5}] [expr {$band_middle - 0.5}]
place_west_pins $scan_pins [expr {$band_middle - 3}] [expr {$core_bottom + 2}]

# Unit regions under the macro row
# The packer takes a strip along the south edge under the m_axis pins. The
# predictor stands on that strip, under the gap table, whose entry registers
# in the pin strip to the north feed its coefficients. The window lies west
# of both, next to the grid reader. Each is a soft region at 50% density for
# its synthesized cells, because repair, hold and clock buffers add 15 to 25%
# later and may also use it. A single region for window and predictor spread
# the four multipliers over 170 um and put product registers up to 80 um from
# their adders (run eco-3).
proc region_members {patterns} {
    global block dbu region_exclude
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set member 1 }
        }
        foreach pattern $region_exclude {
            if {[string match $pattern $name]} { set member 0 }
        }
        if {!$member} continue
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list $members $area]
}

proc make_region {name members left bottom right top} {
    global block dbu region_report region_density
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region [string map {_region _group} $name]]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    lappend region_report [format "%s %.3f %.3f %.3f %.3f (%d cells, %.1f um2, density %.2f)" $name \
        $left $bottom $right $top [llength $members] $area [expr {$area / (($right - $left) * ($top - $bottom))}]]
}

set region_report {}
lassign [region_members $window_members] window_cells window_area
lassign [region_members $predictor_members] predictor_cells predictor_area
lassign [region_members $packer_members] packer_cells packer_area
set gap_box [[lindex $gap_table 0] getBBox]
set region_top [expr {floor(([$gap_box yMin] / double($dbu) - $macro_halo - $core_bottom) / $row_height) * $row_height + $core_bottom}]

set output_left $core_right
foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    set output_left [expr {min($output_left, [[$bterm getBBox] xMin] / double($dbu))}]
}
if {$output_left >= $core_right} {
    error "floorplan: no placed m_axis pins"
}

# The predictor's width follows the m_axis pins, or its area where that is
# larger.
set east_left [expr {floor(($output_left - $core_left) / $site_width) * $site_width + $core_left}]
set east_width [expr {$core_right - $east_left}]
set packer_top [expr {ceil($packer_area / $region_density / $east_width / $row_height) * $row_height + $core_bottom}]
set predictor_width [expr {ceil($predictor_area / $region_density / ($region_top - $packer_top) / $site_width) * $site_width}]
if {$predictor_width > $east_width} {
    set east_left [expr {$core_right - $predictor_width}]
    set packer_top [expr {ceil($packer_area / $region_density / $predictor_width / $row_height) * $row_height + $core_bottom}]
}
set window_width [expr {ceil($window_area / $region_density / ($region_top - $core_bottom) / $site_width) * $site_width}]
set window_left [expr {$east_left - $window_width}]
make_region packer_region $packer_cells $east_left $core_bottom $core_right $packer_top
make_region predictor_region $predictor_cells $east_left $packer_top $core_right $region_top
make_region window_region $window_cells $window_left $core_bottom $east_left $region_top

# Power grid
# M1 and M2 follow the rails, M5 and M6 straps cover cells and macros (whose
# supplies are M4 stripes), and M7 to M9 carry power only, with the block's
# supply pins on M9. The M6 to M7 and M8 to M9 vias are spread out, because
# pdngen's default arrays break the cut spacing there.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core_grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -name macro_grid -voltage_domains CORE -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {M4 M5}
pdngen

# Checkpoint and report
write_db $out/$design.odb
set report [open $out/floorplan.txt w]
puts $report "# Floorplan of $design, written by flow/floorplan.tcl"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f (aspect %.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan_flops $scan_flops"
foreach {inst orientation gap} $row {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach line $region_report {
    puts $report $line
}
close $report
