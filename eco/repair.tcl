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
# before such a cell's pin (RSZ-3006). On round 1 the resizer widened the
# same two product registers of the predictor in every pass, to drive the
# copied cone on their outputs, and their restored size missed setup by
# 33 ps. So the copied cells that such a register drives are moved behind a
# buffer of their own beside it, and the register keeps its old load.
set isolation_buffers 0
proc restore_unfit {block before released} {
    global isolation_buffers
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
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set moved {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $released [[$load getInst] getName]]} {
                    lappend moved $load
                }
            }
            if {[llength $moved] == 0} continue
            incr isolation_buffers
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] saturated_isolation_$isolation_buffers]
            set buffered [odb::dbNet_create $block saturated_isolation_net_$isolation_buffers]
            foreach load $moved {
                $load disconnect
                $load connect $buffered
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            puts "repair: [llength $moved] copied loads of [$inst getName]/[[$iterm getMTerm] getName] moved behind [$buffer getName]"
        }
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
report_worst_slack -max
report_worst_slack -min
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
# too. The patch step and the first round each ended with one M2 spacing
# violation of gap_rdata[44] against the gap table's own pin shapes, where
# the net meets the macro among the kept wiring of its neighbour pins, so the
# nets of a macro's pins within 2 um of a violation are routed again as well.
set violated {}
set violations_file [file dirname $source_odb]/violations.rpt
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
if {[file exists $violations_file]} {
    set channel [open $violations_file]
    set sources {}
    foreach line [split [read $channel] \n] {
        if {[regexp {srcs:} $line]} {
            set sources [regexp -all -inline {(?:net|inst):\S+} $line]
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        foreach source $sources {
            lassign [split $source :] kind name
            if {$kind eq "net"} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [lsearch -exact $violated $net] < 0} {
                    lappend violated $net
                }
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $violated $net] >= 0} continue
                foreach shape [$iterm getGeometries] {
                    set box [lindex $shape 1]
                    if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach
                            && [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
                        lappend violated $net
                        break
                    }
                }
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
