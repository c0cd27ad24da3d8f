# STATUS.SATURATED into a copy of the released database: the cones of the new
# and changed registers (eco/cones.tcl), placed by legalization around locked
# start cells, joined to the clock tree and the scan chains
source flow/settings.tcl

set start_odb $::env(ECO_START_ODB)
set cones_file $::env(ECO_CONES)
set start_chains $::env(ECO_START_CHAINS)
set out $::env(ECO_OUT)
file mkdir $out

read_db $start_odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Start cells
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Cone file
set targets {}
set gates {}
set pins {}
set boundary [dict create]
set channel [open $cones_file]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        target {lappend targets [lrange $line 1 end]}
        gate {lappend gates [lrange $line 1 end]}
        pin {lappend pins [lrange $line 1 end]}
        boundary {dict set boundary [lindex $line 1] [lindex $line 2]}
    }
}
close $channel

# Copied cells take the unit's path and a saturated_ prefix, since the gate
# names of the patched netlist repeat those of the released one.
proc copy_name {name} {
    set slash [string last / $name]
    return [string range $name 0 $slash]saturated_[string range $name [expr {$slash + 1}] end]
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "patch: no master $name"
    }
    return $master
}

# New registers become scan flops of their own flavour, as at the floorplan
set new_flops {}
set changed {}
set net_map [dict create]
foreach target $targets {
    lassign $target name master kind clock
    if {$kind eq "changed"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "patch: changed register $name is not in the start database"
        }
        lappend changed $name
        continue
    }
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master -> vt]} {
        error "patch: no scan twin for $master ($name)"
    }
    set inst [odb::dbInst_create $block [master_of SDFHx1_ASAP7_75t_$vt] $name]
    lappend new_flops [list $inst $clock]
}
set gate_names [dict create]
foreach gate $gates {
    lassign $gate name master
    if {[odb::dbInst_create $block [master_of $master] [copy_name $name]] eq "NULL"} {
        error "patch: cell [copy_name $name] exists already"
    }
    dict set gate_names $name 1
}

# Nets: boundary nets are the start database's, the rest are new. The output
# of a changed register keeps its net.
proc start_net {source} {
    set block [ord::get_db_block]
    if {[lindex $source 0] eq "port"} {
        error "patch: a cone reaches port [lindex $source 1]"
    }
    lassign $source kind inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: $inst_name is not in the start database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "patch: $inst_name/$pin has no net in the start database"
    }
    return $net
}
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    if {$pin_name eq "QN" && $inst_name in $changed} {
        dict set net_map $net_name [[[$block findInst $inst_name] findITerm QN] getNet]
    }
}
set new_nets 0
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    if {[dict exists $net_map $net_name]} continue
    if {[dict exists $boundary $net_name]} {
        dict set net_map $net_name [start_net [dict get $boundary $net_name]]
        continue
    }
    set net [odb::dbNet_create $block [copy_name $net_name]]
    if {$net eq "NULL"} {
        error "patch: net [copy_name $net_name] exists already"
    }
    dict set net_map $net_name $net
    incr new_nets
}

# Connections; a changed register's data input leaves its old cone
set old_inputs {}
set lost_pin_nets {}
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    if {$inst_name in $changed} {
        if {$pin_name ne "D"} continue
        set iterm [[$block findInst $inst_name] findITerm D]
        lappend old_inputs [$iterm getNet]
        lappend lost_pin_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [dict get $net_map $net_name]
        continue
    }
    if {[dict exists $gate_names $inst_name]} {
        set inst [$block findInst [copy_name $inst_name]]
    } else {
        set inst [$block findInst $inst_name]
    }
    [$inst findITerm $pin_name] connect [dict get $net_map $net_name]
}

# Dead cells of the old cones
# Only cells that fed a changed register's old input are candidates, and a
# cell goes once none of its outputs has a load left.
set removed {}
set candidates $old_inputs
while {[llength $candidates] > 0} {
    set net [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            lappend lost_pin_nets [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend candidates {*}$inputs
}

# Initial places
# A new cell starts at the mean of the pins that it connects to, start cells
# at their places and new cells where the previous pass put them. On a
# boundary net only the driver counts, since the cell joins that driver.
set new_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend new_insts $inst
    }
}
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [dict create]
set fixed_points [dict create]
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {![dict exists $start_cells [$other_inst getName]]} continue
            if {![$other isOutputSignal] && [llength [$net getITerms]] > 8} continue
            lassign [pin_point $other] x y
            lappend xs $x
            lappend ys $y
        }
    }
    dict set fixed_points [$inst getName] [list $xs $ys]
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
    lassign [dict get $fixed_points [$inst getName]] xs ys
    if {[llength $xs] > 0} {
        dict set points [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    } else {
        dict set points [$inst getName] $center
    }
}
for {set pass 0} {$pass < 30} {incr pass} {
    set next [dict create]
    foreach inst $new_insts {
        lassign [dict get $fixed_points [$inst getName]] xs ys
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name eq [$inst getName] || ![dict exists $points $name]} continue
                lassign [dict get $points $name] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            dict set next [$inst getName] [dict get $points [$inst getName]]
        } else {
            dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    set points $next
}
foreach inst $new_insts {
    lassign [dict get $points [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
        incr moved
    }
}
if {$moved > 0} {
    error "patch: legalization moved $moved start cells"
}

# Clock leaves
# A new flop joins the leaf net of its clock whose driver lies nearest, so
# that no other sink moves. The search stops at clock gates, whose outputs
# are clocks of their own.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set master_name [$master getName]
            if {[regexp {^(BUF|HB)} $master_name]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(INV|CKINV)} $master_name]} {
                error "patch: inverter [[$iterm getInst] getName] in the tree of [$root getName]"
            } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc distance {inst point} {
    set box [$inst getBBox]
    lassign $point x y
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "patch: clock net [$net getName] has no driving cell"
}

set clock_report {}
foreach flop $new_flops {
    lassign $flop inst clock
    if {[lindex $clock 0] eq "port"} {
        set root [[$block findBTerm [lindex $clock 1]] getNet]
    } else {
        set root [start_net $clock]
    }
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        set leaf_distance [distance $inst [driver_point $leaf]]
        if {$best eq "" || $leaf_distance < $best_distance} {
            set best $leaf
            set best_distance $leaf_distance
        }
    }
    if {$best eq ""} {
        error "patch: no leaf of [$root getName] for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    lappend clock_report [format "clock %s %s leaf %s %.1f um" [$inst getName] [$root getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Scan
# Each new flop goes on its own chain of 273 flops, in front of the element
# nearest to it, and takes that element's scan input. SE joins the
# scan-enable leaf of the nearest start flop.
set chains [dict create]
set elements [dict create]
set channel [open $start_chains]
set chain_text [split [read $channel] \n]
close $channel
foreach line $chain_text {
    if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
        dict set chains $chain $length
    } elseif {[regexp {^element (\d+) (\d+) (\S+) (\S+) } $line -> chain position name clock]} {
        dict lappend elements $chain [list $position $name $clock]
    }
}
set insertions [dict create]
foreach flop [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set inst [lindex $flop 0]
    set best ""
    set best_distance 0
    dict for {chain length} $chains {
        if {$length != 273 || [dict exists $insertions $chain]} continue
        foreach element [dict get $elements $chain] {
            lassign $element position name clock
            set element_inst [$block findInst $name]
            if {$element_inst eq "NULL"} {
                error "patch: chain element $name is not in the database"
            }
            set box [$element_inst getBBox]
            set element_distance [distance $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
            if {$best eq "" || $element_distance < $best_distance} {
                set best [list $chain $position $element_inst]
                set best_distance $element_distance
            }
        }
    }
    if {$best eq ""} {
        error "patch: no chain of 273 flops left for [$inst getName]"
    }
    lassign $best chain position element_inst
    set scan_in [$element_inst findITerm SI]
    set scan_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $scan_net
    $scan_in connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$element_inst findITerm SE] getNet]
    dict set insertions $chain [list $position $inst $element_inst]
    lappend clock_report [format "scan %s chain %d before element %d %s" [$inst getName] $chain $position [$element_inst getName]]
}

# Chain report of the ECO database, in the stitching stage's format
set report [open $out/chains.txt w]
set scan_flops 0
foreach line $chain_text {
    if {[regexp {^scan_flops (\d+)} $line -> count]} {
        set scan_flops [expr {$count + [dict size $insertions]}]
    }
}
foreach line $chain_text {
    if {$line eq ""} continue
    if {[string match "# Scan chains*" $line]} {
        puts $report "# Scan chains of $design after the STATUS.SATURATED ECO, written by eco/patch.tcl from $start_chains"
    } elseif {[regexp {^scan_flops } $line]} {
        puts $report "scan_flops $scan_flops"
    } elseif {[regexp {^chain (\d+) length (\d+) (.*)domains core_clk:(\d+) (.*)$} $line -> chain length middle domain rest] && [dict exists $insertions $chain]} {
        puts $report "chain $chain length [expr {$length + 1}] ${middle}domains core_clk:[expr {$domain + 1}] $rest"
    } elseif {[regexp {^element (\d+) (\d+) (\S+) (\S+) (.*)$} $line -> chain position name clock rest] && [dict exists $insertions $chain]} {
        lassign [dict get $insertions $chain] inserted_position inst
        if {$position == $inserted_position} {
            set box [$inst getBBox]
            puts $report [format "element %d %d %s core_clk %.3f %.3f" $chain $position [$inst getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        }
        puts $report "element $chain [expr {$position >= $inserted_position ? $position + 1 : $position}] $name $clock $rest"
    } else {
        puts $report $line
    }
}
close $report

# Pre-route repair of the copied logic
# Start cells and the nets among them are left alone: their timing is
# sign-off's, and the placement estimate would only invent misses there. The
# copied gates are sized only, because the resizer cannot buffer a net that
# has a start cell among its loads while that cell is held. The rounds on
# extracted parasitics (eco/rounds.sh) judge the whole design.
set kept_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_cells [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
foreach inst $kept_cells {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
        incr moved
    }
}
if {$moved > 0} {
    error "patch: legalization moved $moved start cells"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of the changed nets, and global routes for them
source eco/unroute.tcl
set extra_nets {}
foreach name [lsort -unique $lost_pin_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend extra_nets $net
    }
}
set nets_unrouted [unroute_changed $block $start_cells $extra_nets]
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Record of the patch
set units [dict create]
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
        set unit [lindex [split [$inst getName] /] 0]
        if {[string first / [$inst getName]] < 0} {
            set unit top
        }
        dict incr units $unit
    }
}
set report [open $out/patch.txt w]
puts $report "# STATUS.SATURATED ECO of $start_odb, written by eco/patch.tcl"
puts $report "cells_added $added"
puts $report "cells_removed [llength $removed]"
puts $report "new_flops [llength $new_flops]"
puts $report "copied_gates [llength $gates]"
puts $report "new_nets $new_nets"
puts $report "nets_unrouted $nets_unrouted"
dict for {unit count} $units {
    puts $report "unit $unit $count"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach line $clock_report {
    puts $report $line
}
close $report
puts "patch: $added cells added, [llength $removed] removed, [llength $new_flops] new flops"

write_db $out/placed.odb
