# Floorplan and scan targets of fansipan_vaa, judged on a floorplan or placed database
# (ODB=build/flow/place/fansipan_vaa.odb openroad -exit checks/floorplan.tcl)

source [file dirname [info script]]/common.tcl

set odb_file [input_path ODB build/flow/floorplan/fansipan_vaa.odb]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file tail [file dirname $odb_file]]}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
puts "floorplan check of $odb_file (stage $stage)"

# Targets
set aspect_target 2.2
set aspect_tolerance 0.02
set utilization_target 52.0
set utilization_tolerance 1.5
set bank_channel 12.0
set channel_tolerance 0.25
set strip_min 12.0
set strip_max 15.0
set north_tolerance 0.5
set keep_out_min 1.0
set top_signal_layer M7
set supply_layer M9
set chains 16

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Outline
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] "core aspect ratio" \
    [format "%.3f (%.3f x %.3f um; target %.1f within 2%%)" $aspect $core_width $core_height $aspect_target]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_text [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $cell_area $macro_area [expr {$core_width * $core_height}]]
if {$stage eq "floorplan"} {
    judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "starting utilization" \
        "$utilization_text; target 52 within 1.5 points"
} else {
    figure "utilization at $stage" $utilization_text
    skip "starting utilization" "judged on the floorplan database, before placement adds cells"
}

# Macros by role, from master and instance path
set roles {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    switch -glob -- [$master getName]/$name {
        fakeram_256x64/*channel_table* {
            dict set roles $inst channel
        }
        fakeram7_256x32/*cossin_table* {
            dict set roles $inst cossin
        }
        fakeram7_64x256/*gap_table* {
            dict set roles $inst gap
        }
        default {
            if {[string match fakeram7_256x32 [$master getName]] && [regexp {planes\\?\[([0-5])\\?\]} $name -> plane]} {
                dict set roles $inst plane$plane
            } else {
                dict set roles $inst unknown
            }
        }
    }
}
set expected_roles {channel cossin plane0 plane1 plane2 plane3 plane4 plane5 gap}
set found_roles [lsort [dict values $roles]]
set placed_macros 0
foreach inst $macros {
    if {[$inst isPlaced]} {
        incr placed_macros
    }
}
set macros_ok [expr {[llength $macros] == 9 && $found_roles eq [lsort $expected_roles] && $placed_macros == 9}]
judge $macros_ok "nine macros present" \
    "[llength $macros] macros, $placed_macros placed, roles [join $found_roles {, }]"

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Side of the macro on which its clock pin lies, as placed
proc pin_side {inst} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} {
        return none
    }
    set pin [$iterm getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set horizontal [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set vertical [expr {$y < ([$box yMin] + [$box yMax]) / 2.0 ? "low" : "high"}]
    return "$horizontal $vertical"
}

if {!$macros_ok} {
    foreach item {"macro row on the north edge" "macro order" "macro orientation" "bank pair channels" \
                  "gap table east strip" "macro keep-outs"} {
        judge 0 $item "the nine macros are not all present and placed"
    }
} else {
    set row [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [box_um $inst] 0]}]]
    set row [lmap entry $row {lindex $entry 0}]

    # North row
    set worst_gap 0.0
    set outside 0
    foreach inst $row {
        lassign [box_um $inst] left bottom right top
        set worst_gap [expr {max($worst_gap, $core_top - $top)}]
        if {$top > $core_top + 1e-6 || $left < $core_left - 1e-6 || $right > $core_right + 1e-6} {
            incr outside
        }
    }
    set overlaps 0
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [lindex [box_um [lindex $row [expr {$index - 1}]]] 2]
        set east [lindex [box_um [lindex $row $index]] 0]
        if {$east < $west - 1e-6} {
            incr overlaps
        }
    }
    judge [expr {$worst_gap <= $north_tolerance && $outside == 0 && $overlaps == 0}] "macro row on the north edge" \
        [format "tops at most %.3f um below the core edge, %d outside the core, %d overlapping" $worst_gap $outside $overlaps]

    # Order, west to east
    set order [lmap inst $row {dict get $roles $inst}]
    set order_ok [expr {[lindex $order 0] eq "channel" && [lindex $order 1] eq "cossin" && [lindex $order end] eq "gap"}]
    set pairs {}
    foreach {first second} [lrange $row 2 7] {
        set planes [lsort [list [dict get $roles $first] [dict get $roles $second]]]
        if {$planes ni {{plane0 plane3} {plane1 plane4} {plane2 plane5}}} {
            set order_ok 0
        }
        lappend pairs $first $second
    }
    judge $order_ok "macro order" [join $order " "]

    # Orientation and pin side
    set bad {}
    set sides {}
    foreach inst $row {
        set orientation [$inst getOrient]
        set side [pin_side $inst]
        lappend sides "[dict get $roles $inst] $orientation [lindex $side 0]"
        if {$orientation ni {MX R180} || [lindex $side 1] ne "low"} {
            lappend bad "[dict get $roles $inst] $orientation, control pins $side"
        }
    }
    judge [expr {[llength $bad] == 0}] "macro orientation" \
        [expr {[llength $bad] ? [join $bad "; "] : "MX or R180, control pins low: [join $sides {, }]"}]

    # Bank pair channels
    set channels {}
    set channels_ok 1
    foreach {west east} $pairs {
        set width [expr {[lindex [box_um $east] 0] - [lindex [box_um $west] 2]}]
        set facing [expr {[lindex [pin_side $west] 0] eq "east" && [lindex [pin_side $east] 0] eq "west"}]
        lappend channels [format "%s|%s %.3f um%s" [dict get $roles $west] [dict get $roles $east] $width \
            [expr {$facing ? "" : " (pins not facing)"}]]
        if {abs($width - $bank_channel) > $channel_tolerance || !$facing} {
            set channels_ok 0
        }
    }
    judge $channels_ok "bank pair channels" "[join $channels {, }] (target 12 um, pins facing)"

    # Gap table strip
    set gap_inst [lindex $row end]
    lassign [box_um $gap_inst] gap_left gap_bottom gap_right gap_top
    set strip [expr {$core_right - $gap_right}]
    set intruders {}
    foreach inst $macros {
        if {$inst eq $gap_inst} continue
        lassign [box_um $inst] left bottom right top
        if {$right > $gap_right + 1e-6} {
            lappend intruders [dict get $roles $inst]
        }
    }
    set gap_side [lindex [pin_side $gap_inst] 0]
    judge [expr {$strip >= $strip_min - 1e-6 && $strip <= $strip_max + 1e-6 && [llength $intruders] == 0 && $gap_side eq "east"}] \
        "gap table east strip" \
        [format "%.3f um (target 12 to 15), pins %s, other macros in it: %s" $strip $gap_side \
            [expr {[llength $intruders] ? [join $intruders ,] : "none"}]]

    # Keep-outs: no row within keep_out_min of a macro unless a hard blockage or the
    # macro's own halo covers that part
    set hard_blockages {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard_blockages [$blockage getBBox]
        }
    }
    set rows [lmap row_object [$block getRows] {$row_object getBBox}]
    set margin [expr {round($keep_out_min * $dbu)}]
    set distances {}
    set bad {}
    foreach inst $macros {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set halo_um 0.0
        if {$halo ne "NULL"} {
            set halo_um [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
        }
        set nearest 1e9
        set uncovered 0
        foreach row_box $rows {
            set dx [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], 0)}]
            set dy [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
            set distance [expr {max($dx, $dy)}]
            set nearest [expr {min($nearest, $distance)}]
            if {$distance >= $margin} continue
            set clip [list [expr {max([$row_box xMin], [$box xMin] - $margin)}] [expr {max([$row_box yMin], [$box yMin] - $margin)}] \
                [expr {min([$row_box xMax], [$box xMax] + $margin)}] [expr {min([$row_box yMax], [$box yMax] + $margin)}]]
            set covered 0
            foreach blocked $hard_blockages {
                if {[$blocked xMin] <= [lindex $clip 0] && [$blocked yMin] <= [lindex $clip 1] &&
                    [$blocked xMax] >= [lindex $clip 2] && [$blocked yMax] >= [lindex $clip 3]} {
                    set covered 1
                }
            }
            if {!$covered} {
                set uncovered 1
            }
        }
        set keep_out [expr {max([um $nearest], $halo_um)}]
        lappend distances $keep_out
        if {$uncovered && $halo_um < $keep_out_min} {
            lappend bad [format "%s %.3f um" [dict get $roles $inst] $keep_out]
        }
    }
    judge [expr {[llength $bad] == 0}] "macro keep-outs" \
        [format "rows kept at least %.3f um from every macro (%d hard blockages, at least 1 um needed)%s" \
            [tcl::mathfunc::min {*}$distances] [llength $hard_blockages] \
            [expr {[llength $bad] ? ": [join $bad {, }]" : ""}]]
}

# Pins by edge
set die_left [$die xMin]
set die_bottom [$die yMin]
set die_right [$die xMax]
set die_top [$die yMax]
set sides [dict create south {} west {} north {} east {} none {}]
set signal_pins 0
set supply {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            dict lappend supply [$bterm getName] {*}[$bpin getBoxes]
        }
        continue
    }
    incr signal_pins
    set side none
    set position 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == $die_bottom} {
                set side south
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } elseif {[$box xMin] == $die_left} {
                set side west
                set position [expr {-([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box yMax] == $die_top} {
                set side north
            } elseif {[$box xMax] == $die_right} {
                set side east
            }
        }
    }
    dict lappend sides $side [list [$bterm getName] $position]
}
set south_found [lmap entry [lsort -integer -index 1 [dict get $sides south]] {lindex $entry 0}]

set order_file flow/south_pin_order.txt
set south_expected {}
set list_file [open $order_file]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south_expected $line
}
close $list_file
if {$south_found eq $south_expected} {
    judge 1 "south pins" "[llength $south_found] pins in the order of $order_file, west to east"
} else {
    set index 0
    while {[lindex $south_found $index] eq [lindex $south_expected $index]} {
        incr index
    }
    judge 0 "south pins" [format "%d pins, %d listed; first difference at position %d: %s where %s is listed" \
        [llength $south_found] [llength $south_expected] $index \
        [expr {[lindex $south_found $index] eq "" ? "nothing" : [lindex $south_found $index]}] \
        [expr {[lindex $south_expected $index] eq "" ? "nothing" : [lindex $south_expected $index]}]]
}

set west_found [lmap entry [dict get $sides west] {lindex $entry 0}]
set west_patterns {cfg_* core_clk core_rst_n scan_* test_mode}
set west_missing {}
set west_expected 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $west_patterns {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} continue
    incr west_expected
    if {$name ni $west_found} {
        lappend west_missing $name
    }
}
judge [expr {[llength $west_missing] == 0 && $west_expected > 0}] "west pins" \
    [format "%d of %d register port, clock, reset and scan pins on the west edge%s" \
        [expr {$west_expected - [llength $west_missing]}] $west_expected \
        [expr {[llength $west_missing] ? "; elsewhere: [join [lrange $west_missing 0 7] {, }]" : ""}]]

set stray [concat [dict get $sides north] [dict get $sides east] [dict get $sides none]]
judge [expr {[llength $stray] == 0}] "no pins north, east or unplaced" \
    [format "north %d, east %d, unplaced %d of %d signal pins%s" \
        [llength [dict get $sides north]] [llength [dict get $sides east]] [llength [dict get $sides none]] $signal_pins \
        [expr {[llength $stray] ? ": [join [lmap entry [lrange $stray 0 7] {lindex $entry 0}] {, }]" : ""}]]

# Unit regions
# The members of each unit are read from the floorplan stage's own lists, so
# that the check counts the same cells that the regions were sized for.
proc unit_lists {script} {
    set lists {}
    if {[catch {open $script} file]} {
        return $lists
    }
    set text [read $file]
    close $file
    foreach name {window_members predictor_members packer_members region_exclude} {
        if {[regexp -line "^set $name (\\{\[^\}\]*\\})\\s*\$" $text -> value]} {
            dict set lists $name [lindex $value 0]
        }
    }
    return $lists
}

proc unit_of {name} {
    global unit_members region_exclude
    foreach pattern $region_exclude {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    dict for {unit patterns} $unit_members {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return ""
}

proc inside_boxes {inst boxes} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box $boxes {
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
            return 1
        }
    }
    return 0
}

set unit_script flow/floorplan.tcl
set lists [unit_lists $unit_script]
set unit_members {}
set region_exclude {}
if {[dict size $lists] == 4} {
    set unit_members [dict create packer [dict get $lists packer_members] predictor [dict get $lists predictor_members] \
        window [dict get $lists window_members]]
    set region_exclude [dict get $lists region_exclude]
} else {
    judge 0 "unit members" "member lists not found in $unit_script (found: [join [dict keys $lists] {, }])"
}

set region_edges {}
set region_boxes {}
set region_text {}
foreach unit {packer predictor window} {
    set region [$block findRegion ${unit}_region]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
        lappend region_text "${unit}_region missing"
        continue
    }
    set boxes [$region getBoundaries]
    dict set region_boxes $unit $boxes
    set edges [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
        [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
    dict set region_edges $unit $edges
    lappend region_text [format "%s_region %s %.3f %.3f %.3f %.3f" $unit [$region getRegionType] {*}$edges]
}
judge [expr {[dict size $region_edges] == 3}] "unit regions" [join $region_text ", "]

# Arrangement
# The packer takes the south edge under the m_axis pins, the predictor stands
# on the packer under the gap table, and the window lies west of both.
set edge_tolerance 0.001
set output_pins {}
foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        foreach box [$bpin getBoxes] {
            lappend output_pins [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
}
set gap_table ""
dict for {inst role} $roles {
    if {$role eq "gap"} {
        set gap_table $inst
    }
}
if {[dict size $region_edges] != 3} {
    foreach item {"packer region on the south edge" "predictor region on the packer" "window region west"} {
        judge 0 $item "the three unit regions are not all present"
    }
} else {
    lassign [dict get $region_edges packer] packer_left packer_bottom packer_right packer_top
    lassign [dict get $region_edges predictor] predictor_left predictor_bottom predictor_right predictor_top
    lassign [dict get $region_edges window] window_left window_bottom window_right window_top

    if {[llength $output_pins] == 0} {
        judge 0 "packer region on the south edge" "no placed m_axis pin"
    } else {
        set pins_left [tcl::mathfunc::min {*}$output_pins]
        set pins_right [tcl::mathfunc::max {*}$output_pins]
        judge [expr {abs($packer_bottom - $core_bottom) <= $edge_tolerance && $packer_left <= $pins_left + $edge_tolerance &&
                     $packer_right >= $pins_right - $edge_tolerance}] "packer region on the south edge" \
            [format "bottom %.3f um (core %.3f), x %.3f to %.3f um; %d m_axis pins at x %.3f to %.3f um" \
                $packer_bottom $core_bottom $packer_left $packer_right [llength $output_pins] $pins_left $pins_right]
    }

    if {$gap_table eq ""} {
        judge 0 "predictor region on the packer" "no gap table macro found"
    } else {
        lassign [box_um $gap_table] gap_left gap_bottom gap_right gap_top
        set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
        judge [expr {abs($predictor_bottom - $packer_top) <= $edge_tolerance &&
                     $predictor_left >= $packer_left - $edge_tolerance && $predictor_right <= $packer_right + $edge_tolerance &&
                     $predictor_top <= $gap_bottom + $edge_tolerance &&
                     $gap_middle >= $predictor_left && $gap_middle <= $predictor_right}] "predictor region on the packer" \
            [format "bottom %.3f um on the packer's top %.3f, x %.3f to %.3f um within the packer's; top %.3f um under the gap table (%.3f to %.3f, bottom %.3f um)" \
                $predictor_bottom $packer_top $predictor_left $predictor_right $predictor_top $gap_left $gap_right $gap_bottom]
    }

    set east_left [expr {min($packer_left, $predictor_left)}]
    judge [expr {$window_right <= $east_left + $edge_tolerance}] "window region west" \
        [format "east edge %.3f um, packer and predictor from %.3f um" $window_right $east_left]
}

# Unit cells inside their regions
set inside_min 90.0
if {$stage eq "floorplan"} {
    skip "unit cells inside their regions" "cells are placed after the floorplan stage"
} elseif {[dict size $unit_members] == 3} {
    set counts {}
    foreach unit {packer predictor window} {
        dict set counts $unit {0 0}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} continue
        set unit [unit_of [$inst getName]]
        if {$unit eq ""} continue
        lassign [dict get $counts $unit] cells inside
        incr cells
        if {[dict exists $region_boxes $unit]} {
            incr inside [inside_boxes $inst [dict get $region_boxes $unit]]
        }
        dict set counts $unit [list $cells $inside]
    }
    foreach unit {packer predictor window} {
        lassign [dict get $counts $unit] cells inside
        set item "$unit cells in ${unit}_region"
        if {$cells == 0} {
            judge 0 $item "no placed cell under [join [dict get $unit_members $unit] {, }]"
        } elseif {![dict exists $region_boxes $unit]} {
            judge 0 $item "${unit}_region is missing ($cells placed cells)"
        } else {
            set share [expr {100.0 * $inside / $cells}]
            judge [expr {$share >= $inside_min}] $item [format "%.1f%% (%d of %d by instance path; at least 90%%)" $share $inside $cells]
        }
    }
}

# Supply pins
set supply_text {}
set supply_ok [expr {[dict size $supply] >= 2}]
dict for {name boxes} $supply {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    lappend supply_text "$name [llength $boxes] on [join $layers ,]"
    if {[llength $boxes] == 0 || $layers ne [list $supply_layer]} {
        set supply_ok 0
    }
}
judge $supply_ok "supply pins on M9" [expr {[dict size $supply] ? [join $supply_text {; }] : "no supply pins"}]

# Signal routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set setting_level [$block getMaxRoutingLayer]
if {$setting_level > 0} {
    set setting_name [layer_name_at_level $tech $setting_level]
    judge [expr {$setting_name eq $top_signal_layer}] "routing layer setting" "database: signals up to $setting_name"
} else {
    set found {}
    foreach script [lsort [glob -nocomplain flow/*.tcl]] {
        set script_file [open $script]
        foreach line [split [read $script_file] \n] {
            if {[regexp {^\s*#} $line]} continue
            if {[regexp {set_routing_layers.*-signal\s+\{?\s*(\S+?)\s*-\s*([^\s\}]+)} $line -> low high]} {
                lappend found $script $high
            }
        }
        close $script_file
    }
    if {[llength $found] == 0} {
        judge 0 "routing layer setting" "none in the database and no set_routing_layers -signal in flow/*.tcl"
    } else {
        set highs [lsort -unique [lmap {script high} $found {set high}]]
        judge [expr {$highs eq [list $top_signal_layer]}] "routing layer setting" \
            "flow scripts: signals up to [join $highs ,] ([join [lsort -unique [lmap {script high} $found {set script}]] {, }])"
    }
}

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high_pins "[$master getName]/[$mterm getName]"
                }
            }
        }
    }
}
judge [expr {[llength $high_pins] == 0}] "signal pins up to M7" \
    [expr {[llength $high_pins] ? "above M7: [join [lrange [lsort -unique $high_pins] 0 7] {, }]" : "block and macro signal pins on M7 or below"}]

# Signal wires: routed wires through a DEF, else global route guides
set routed 0
set guided 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    foreach guide [$net getGuides] {
        incr guided
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            lappend high_nets [$net getName]
            break
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_nets [$net getName]
            }
        }
    }
}
if {$routed > 0} {
    set def_file [file join [file dirname $odb_file] floorplan_check_[pid].def]
    write_def $def_file
    set def [open $def_file]
    set in_nets 0
    set net_name ""
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets} {
            regexp {^\s*-\s+(\S+)} $line -> net_name
            foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
                set tech_layer [$tech findLayer $layer]
                if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
                    lappend high_nets $net_name
                }
            }
        }
    }
    close $def
    file delete $def_file
}
set high_nets [lsort -unique $high_nets]
if {$routed == 0 && $guided == 0} {
    skip "signal wires up to M7" "no signal routing or guides in this database"
} else {
    judge [expr {[llength $high_nets] == 0}] "signal wires up to M7" \
        [format "%d routed and %d guided nets%s" $routed [llength [lsort -unique [lmap net [$block getNets] {expr {[llength [$net getGuides]] ? $net : [continue]}}]]] \
            [expr {[llength $high_nets] ? "; above M7: [join [lrange $high_nets 0 7] {, }]" : ", none above M7"}]]
}

# Scan flops
set flops {}
set plain {}
set latches 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(ASYNC_)?DFF|^SDF} $name]} {
        if {[string match SDFH* $name]} {
            lappend flops $inst
        } else {
            lappend plain "[$inst getName] ($name)"
        }
    } elseif {[regexp {^D[HL]Lx} $name]} {
        incr latches
    }
}
judge [expr {[llength $plain] == 0 && [llength $flops] > 0}] "every flop a scan flop" \
    [format "%d SDFH flops, %d other flops, %d latches%s" [llength $flops] [llength $plain] $latches \
        [expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]]

# Scan enables, through buffers back to the port
set scan_enable [$block findBTerm scan_en]
set enable_nets {}
proc reaches_scan_en {net} {
    global enable_nets scan_enable
    if {[dict exists $enable_nets $net]} {
        return [dict get $enable_nets $net]
    }
    dict set enable_nets $net 0
    set result 0
    foreach bterm [$net getBTerms] {
        if {$bterm eq $scan_enable} {
            set result 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]]} {
            set input [[$iterm getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set result [reaches_scan_en [$input getNet]]
            }
        }
    }
    dict set enable_nets $net $result
    return $result
}
set loose 0
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![reaches_scan_en $net]} {
        incr loose
    }
}
judge [expr {$scan_enable ne "NULL" && $loose == 0}] "scan enables from scan_en" \
    "[expr {[llength $flops] - $loose}] of [llength $flops] SE pins reach scan_en through buffers"

# Scan chains
# A chain runs from scan_in[i] to a scan output port through SI pins, passing
# buffers, inverters and lockup latches on the way.
proc chain_step {net} {
    set inputs {}
    set outputs {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|INV)} $master] || ([regexp {^D[HL]Lx} $master] && $pin eq "D")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $outputs]
}

proc scan_output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set chain_lengths {}
set chain_errors {}
set stitched 0
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_errors "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
        lassign [chain_step $net] inputs outputs
        set inputs [lmap inst $inputs {expr {[dict exists $on_chain $inst] ? [continue] : $inst}}]
        if {[llength $inputs] == 1} {
            set flop [lindex $inputs 0]
            dict set on_chain $flop $chain
            incr length
            set net [scan_output_net $flop]
            if {$net eq "NULL"} {
                set end "a flop without output"
                break
            }
        } elseif {[llength $inputs] > 1} {
            set end "a fork into [llength $inputs] scan inputs"
            break
        } else {
            set end [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "[llength $outputs] scan output ports"}]
            break
        }
    }
    if {$length > 0} {
        incr stitched
    }
    lappend chain_lengths $length
    if {![string match scan_out* $end] && $length > 0} {
        lappend chain_errors "chain $chain ends at $end"
    }
}
if {$stitched == 0} {
    skip "scan chains" "not stitched yet: no scan_in port reaches a scan input"
} else {
    set longest [tcl::mathfunc::max {*}$chain_lengths]
    set shortest [tcl::mathfunc::min {*}$chain_lengths]
    set covered [dict size $on_chain]
    judge [expr {$stitched == $chains && $longest - $shortest <= 1 && $covered == [llength $flops] && [llength $chain_errors] == 0}] \
        "scan chains" \
        [format "%d of %d chains, lengths %d to %d, %d of %d scan flops on a chain%s" $stitched $chains $shortest $longest \
            $covered [llength $flops] [expr {[llength $chain_errors] ? "; [join [lrange $chain_errors 0 3] {; }]" : ""}]]
}

finish floorplan
