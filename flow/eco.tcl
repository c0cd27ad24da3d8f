# Timing and slew ECO of fansipan_vaa on the routed and filled database
source flow/settings.tcl

set signal_layers M2-M7
set clock_layers M4-M7
set setup_margin 5
set hold_margin 15
set parasitics_dir build/signoff/final_parasitics/parasitics
set out $build_dir/eco
file mkdir $out

# Session with the slow and fast corners on sign-off parasitics
read_db $build_dir/final/$design.odb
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# Placement before repair
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Clock arrival of one register clock pin at one corner: the rising edge's
# latency, midway between the early and the late arrival
proc clock_latency {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Stream port registers and the distance of each from the mean arrival of
# all core_clk registers, at one corner
proc port_register_offsets {corner} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    set average [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set cells [concat \
        [get_fanout -from [get_ports -filter "direction == input" {s_axis_* m_axis_*}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -filter "direction == output" {s_axis_* m_axis_*}] -startpoints_only -only_cells]]
    set offsets {}
    foreach cell $cells {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        lappend offsets [list $pin [expr {[clock_latency $pin $corner] - $average}]]
    }
    set low [tcl::mathfunc::min {*}[lmap entry $offsets {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $offsets {lindex $entry 1}]]
    puts [format "eco: %s core_clk mean %.1f ps, %d port registers from %+.1f to %+.1f ps of it" \
        $corner $average [llength $offsets] $low $high]
    return $offsets
}

# Port registers late enough
# The port budgets count from the mean arrival of all registers, and the
# tree's 1,536 window registers pull that mean up, so the earliest stream
# port registers (ingress/beat_data, 33 ps early at global route) miss the
# 30 ps window. Each leaf net's early port registers get a tree buffer of
# their own, which delays their clock by about 20 ps.
global_route -start_incremental
set early_limit -22.0
set delay_buffer BUFx12_ASAP7_75t_$primary_vt
set early [dict create]
foreach entry [port_register_offsets ss] {
    lassign $entry pin offset
    if {$offset < $early_limit} {
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set delay_master [[ord::get_db] findMaster $delay_buffer]
set delay_index 0
dict for {net_name pins} $early {
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block $delay_master port_clock_delay_$delay_index]
    set delayed [odb::dbNet_create $block port_clock_delay_net_$delay_index]
    $delayed setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        $iterm disconnect
        $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {round($x / [llength $pins])}] [expr {round($y / [llength $pins])}]
    $buffer setPlacementStatus PLACED
    puts "eco: [llength $pins] port registers on $net_name behind port_clock_delay_$delay_index"
    incr delay_index
}

# Repair
# Slew and load get a 10% margin, so that the extracted wires of the changed
# nets meet Liberty's 0.32 ns. Hold buffers can lengthen setup paths, so setup
# is repaired again after them.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Legalize new and resized cells only
# Unchanged cells are locked while the placer runs, so that the router's
# wiring to them stays valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} continue
    lassign [dict get $masters_before $name] master location status
    if {$status eq "PLACED" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of changed nets
# Every net on a new, resized or moved cell loses its old wiring, so the
# router builds it again from the new guides. So does every net on a cell
# that touches a changed one in its row or the rows above and below: in the
# first ECO attempt (run eco-1) the router stopped on a pin of such an
# untouched neighbour with no access point (DRT-1231).
set changed_nets [dict create]
set changed_cells 0
set changed_boxes {}
proc unroute_nets_of {inst} {
    upvar changed_nets changed_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set changed_nets [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name]} {
        lassign [dict get $masters_before $name] master location status
        if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
    }
    incr changed_cells
    unroute_nets_of $inst
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set neighbours 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach changed $changed_boxes {
        lassign $changed x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 - $row_height && [$box yMin] <= $y1 + $row_height} {
            unroute_nets_of $inst
            incr neighbours
            break
        }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells changed, $neighbours cells beside them or among them, [dict size $changed_nets] nets unrouted"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Checkpoint before detailed route (flow/eco_route.tcl)
write_db $out/placed.odb
