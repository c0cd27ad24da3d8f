# Timing and slew repair of a STATUS.SATURATED ECO step on sign-off's
# extraction of the step before it (ECO_SOURCE_ODB, ECO_PARASITICS), as the
# released post-route ECO does (flow/eco.tcl). Every start cell of the ECO
# stays where it is: a start cell is resized only where the larger cell fits
# in place, and is otherwise left to buffering.
source flow/settings.tcl

set hold_margin 15
set setup_margin 10
set source_odb $::env(ECO_SOURCE_ODB)
set parasitics_dir $::env(ECO_PARASITICS)
set start_names $::env(ECO_START_INSTANCES)
set out $::env(ECO_OUT)
file mkdir $out

# Session with the slow and fast corners on sign-off parasitics
read_db $source_odb
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat [liberty_files FF] $macro_libs] {
    read_liberty -corner ff $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
read_spef -corner ss $parasitics_dir/SS.spef
read_spef -corner ff $parasitics_dir/FF.spef
set_dont_use $dont_use_cells
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# Cells of the released database, which keep their places
set released [dict create]
set channel [open $start_names]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        dict set released $line 1
    }
}
close $channel

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# A resized cell fits in place when its new outline overlaps no other cell
# in its row and stays inside the core
proc row_occupancy {block} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
        }
    }
    return $rows
}

proc fits_in_place {block rows inst} {
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        return 0
    }
    if {![dict exists $rows [$box yMin]]} {
        return 0
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x0 x1 other
        if {$other ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            return 0
        }
    }
    return 1
}

# A start cell that a repair widened beyond its space gets its old size
# back. Holding it by dont_touch instead stops the resizer where it buffers
# before such a cell's pin (RSZ-3006), so the next repair pass may try it
# again, and the last restore stands.
proc restore_unfit {block before released} {
    set rows [row_occupancy $block]
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name] || ![dict exists $before $name]} continue
        set master [lindex [dict get $before $name] 0]
        if {[[$inst getMaster] getName] eq $master} continue
        if {[fits_in_place $block $rows $inst]} continue
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    return $restored
}

# Repair
# Slew and load get a 10% margin, so that the extracted wires of the changed
# nets meet Liberty's limits. Hold buffers can lengthen setup paths, so setup
# is repaired again after them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
for {set pass 1} {$pass <= 3} {incr pass} {
    set restored [restore_unfit $block $before $released]
    puts "repair: pass $pass, $restored resized start cells did not fit in place and were restored"
    if {$restored == 0} break
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
set restored [restore_unfit $block $before $released]
puts "repair: $restored resized start cells restored after the last repair"
# Legalization of new cells only
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]
            && [dict exists $released $name]} {
        lappend moved $name
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[llength $moved] > 0} {
    error "repair: legalization moved [llength $moved] start cells: [lrange $moved 0 9]"
}

# Wires of the changed nets
# Nets that the step before left with a routing violation are routed again
# too: the patch step ended with one M2 spacing violation at a pin of the gap
# table, where a rerouted net met a neighbour that it could no longer move.
set violated {}
set violations_file [file dirname $source_odb]/violations.rpt
if {[file exists $violations_file]} {
    set channel [open $violations_file]
    foreach line [split [read $channel] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [lsearch -exact $violated $net] < 0} {
                lappend violated $net
            }
        }
    }
    close $channel
}
puts "repair: [llength $violated] nets with a routing violation in [file dirname $source_odb]"
source eco/unroute.tcl
unroute_changed $block $before $violated
global_route -end_incremental -congestion_report_file $out/congestion.rpt

write_db $out/placed.odb
