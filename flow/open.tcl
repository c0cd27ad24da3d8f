# Session set-up and stage reports shared by the stages after the floorplan

# Checkpoint of an earlier stage with slow-corner views, constraints and wire estimates
proc open_stage {stage} {
    global build_dir design platform_dir macro_libs dont_use_cells threads
    read_db $build_dir/$stage/$design.odb
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [liberty_files SS] $macro_libs] {
        read_liberty $lib
    }
    if {![info exists ::env(SIGNOFF_MODE)]} {
        set ::env(SIGNOFF_MODE) func
    }
    read_sdc constraints/$design.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_thread_count $threads
}

# Soft regions before legalization
# The detailed placer fences every region that has a group, so the buffers
# and neighbours that global placement put among a unit's cells would be
# pushed out, and the legalization fails. Once global placement has clustered
# the members, each group is dissolved. The regions themselves stay in the
# database as a record of the floorplan, and later stages leave them soft.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            set members [$group getInsts]
            foreach inst $members {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
            puts "release_regions: [llength $members] cells released from [$region getName]"
        }
    }
}

# Setup slack of one path group over all endpoints: worst, total and count
proc group_slack {group} {
    set worst Inf
    set total 0.0
    set failing 0
    foreach pin [sta::endpoints] {
        set slack [sta::endpoint_slack $pin $group max]
        if {abs($slack) > 1e20} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# Area, cell counts and setup timing of the open design
proc report_stage {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set area 0.0
    set counts [dict create cells 0 macros 0 taps 0 flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        foreach {kind pattern} {flops SDFH* clock_gates ICG* buffers BUF* buffers HB* inverters INV* ties TIE* slvt *_SL} {
            if {[string match $pattern $name]} {
                dict incr counts $kind
            }
        }
    }

    set report [open $file w]
    puts $report "# Stage report of [$block getName], written by flow/open.tcl"
    puts $report [format "core_area_um2 %.1f" $core_area]
    puts $report [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
    dict for {kind count} $counts {
        puts $report "$kind $count"
    }
    puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    puts $report "# setup at SS: path group, worst slack (ps), total negative slack (ps), failing endpoints"
    foreach group [sta::path_group_names] {
        lassign [group_slack $group] worst total failing
        puts $report [format "setup %s %s %.1f %d" [string map {" " _} $group] \
            [expr {$worst eq "Inf" ? "none" : [format %.1f $worst]}] $total $failing]
    }
    close $report

    report_checks -path_delay max -path_group core_clk -group_path_count 30 -format summary >> $file
    report_checks -path_delay max -group_path_count 1 -format summary >> $file
    report_checks -path_delay max -path_group core_clk -fields {fanout cap slew} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
