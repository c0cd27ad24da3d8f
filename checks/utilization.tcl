# Core utilization and the unit regions' densities in a database
# (ODB=build/flow/place/fansipan_vaa.odb openroad -exit checks/utilization.tcl)

source [file dirname [info script]]/common.tcl

set odb_file [input_path ODB build/flow/place/fansipan_vaa.odb]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : [file tail [file dirname $odb_file]]}]
puts "utilization check of $odb_file (stage $stage)"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits
# Each region is sized for its unit's synthesized cells at 50% density, and the
# flow's buffers add 15 to 25% later, so a placed region above 70% has outgrown that
# allowance. The core is held to the same ceiling after placement, and to the
# 52% start (within 1.5 points) while the cells are still the synthesized ones.
set starting_target 52.0
set starting_tolerance 1.5
set region_target 50.0
set region_tolerance 5.0
set placed_limit 70.0

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc box_area_um2 {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Core utilization
set core [$block getCoreArea]
set core_area [box_area_um2 $core]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master]
    # Fill takes whatever room is left, so it is no part of utilization
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[physical_only $master]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set text [format "%.1f%% (cells %.1f um2 in %d, macros %.1f um2, core %.1f um2; %.1f%% with taps)" \
    $utilization $cell_area $cells $macro_area $core_area $with_taps]
if {$stage eq "floorplan"} {
    judge [expr {abs($utilization - $starting_target) <= $starting_tolerance}] "core utilization" "$text; target 52 within 1.5 points"
} else {
    judge [expr {$with_taps <= $placed_limit}] "core utilization" "$text; limit 70 with taps"
}

# Unit regions and their groups
# The placement stage dissolves the groups once global placement has clustered
# them, so that legalization does not fence the regions, and keeps the regions.
# The members of each unit are read from the floorplan stage's own lists.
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
    set location [$inst getLocation]
    set master [$inst getMaster]
    set x [expr {[lindex $location 0] + [$master getWidth] / 2}]
    set y [expr {[lindex $location 1] + [$master getHeight] / 2}]
    foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set unit_script flow/floorplan.tcl
set lists [unit_lists $unit_script]
if {[dict size $lists] != 4} {
    judge 0 "unit members" "member lists not found in $unit_script (found: [join [dict keys $lists] {, }])"
    finish utilization
}
set unit_members [dict create window [dict get $lists window_members] predictor [dict get $lists predictor_members] \
    packer [dict get $lists packer_members]]
set region_exclude [dict get $lists region_exclude]

# Members by instance path
set path_cells [dict create window 0 predictor 0 packer 0]
set path_area [dict create window 0.0 predictor 0.0 packer 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} continue
    dict incr path_cells $unit
    dict set path_area $unit [expr {[dict get $path_area $unit] + [area_um2 $master]}]
}

# Regions, group densities and members inside
set region_boxes {}
foreach unit {window predictor packer} {
    set region_name ${unit}_region
    set group_name ${unit}_group
    set region [$block findRegion $region_name]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
        judge 0 "$unit region" "$region_name is missing from the database"
        continue
    }
    set boxes [$region getBoundaries]
    set region_area 0.0
    foreach box $boxes {
        set region_area [expr {$region_area + [box_area_um2 $box]}]
    }
    dict set region_boxes $unit [list $boxes $region_area]
    set bounds [lindex $boxes 0]
    set region_text [format "%s, %d boxes, %.1f um2, %.3f %.3f %.3f %.3f um" [$region getRegionType] [llength $boxes] \
        $region_area [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]]]
    set group [$block findGroup $group_name]
    set members [expr {$group eq "NULL" ? {} : [$group getInsts]}]
    set by_path [dict get $path_cells $unit]
    if {$group ne "NULL"} {
        # At the floorplan the group must hold exactly the unit's cells.
        set same [expr {$stage ne "floorplan" || [llength $members] == $by_path}]
        judge [expr {[llength $members] > 0 && [$region getRegionType] eq "INCLUSIVE" && $same}] "$unit region" \
            "$region_text, [llength $members] cells in $group_name, $by_path by instance path"
    } elseif {$stage eq "floorplan"} {
        judge 0 "$unit region" "$region_text, but $group_name is missing"
    } else {
        judge [expr {[$region getRegionType] eq "INCLUSIVE"}] "$unit region" "$region_text, $group_name dissolved"
    }

    # Density of the unit's own cells
    set density [expr {100.0 * [dict get $path_area $unit] / $region_area}]
    set text [format "%.1f%% (%.1f um2 in %d cells by instance path)" $density [dict get $path_area $unit] $by_path]
    if {$stage eq "floorplan"} {
        judge [expr {$by_path > 0 && abs($density - $region_target) <= $region_tolerance}] "$unit group density" \
            "$text; target 50 within 5 points"
    } else {
        figure "$unit cell density" "$text, after the flow's changes"
    }

    # Group members inside while the group holds them
    set members_placed 0
    set members_outside 0
    foreach inst $members {
        if {[$inst isPlaced]} {
            incr members_placed
            if {![inside_boxes $inst $boxes]} {
                incr members_outside
            }
        }
    }
    if {$group eq "NULL"} {
        skip "$unit members inside" "$group_name was dissolved before legalization"
    } elseif {$members_placed == 0} {
        skip "$unit members inside" "$group_name cells are not placed yet"
    } else {
        judge [expr {$members_outside == 0}] "$unit members inside" \
            "$members_outside of $members_placed placed $group_name cells outside the region"
    }
}

# Every cell placed inside each box, whatever its unit
set placed_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![physical_only [$inst getMaster]] && [$inst isPlaced]} {
        incr placed_cells
    }
}
if {$placed_cells == 0} {
    skip "region box densities" "cells are not placed yet"
} else {
    set box_area [dict create]
    set box_cells [dict create]
    foreach unit [dict keys $region_boxes] {
        dict set box_area $unit 0.0
        dict set box_cells $unit 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [string match FILLER* [$master getName]]} continue
        dict for {unit entry} $region_boxes {
            if {[inside_boxes $inst [lindex $entry 0]]} {
                dict set box_area $unit [expr {[dict get $box_area $unit] + [area_um2 $master]}]
                dict incr box_cells $unit
            }
        }
    }
    dict for {unit entry} $region_boxes {
        set box_density [expr {100.0 * [dict get $box_area $unit] / [lindex $entry 1]}]
        judge [expr {$box_density <= $placed_limit}] "$unit box density" \
            [format "%.1f%% (%d cells, %.1f um2, taps included; limit 70)" $box_density [dict get $box_cells $unit] \
                [dict get $box_area $unit]]
    }
}

finish utilization
