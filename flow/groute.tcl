# Global routing of fansipan_vaa
source flow/settings.tcl
source flow/open.tcl

# Global route settings
# Signals and clocks stay on M2 to M7, so M8 and M9 are left to the power
# grid. With a flat 0.25 the router filled M2 to 43% and left M5 and M7
# almost empty. M2 carries the pin access beside the followpin straps, so
# it takes the largest reduction and the upper layers the smallest.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15}

# Repair margins, derived in the specification's budgets
set setup_margin 15

# Hold came out 12.6 ps worse at FF after extraction than this stage's
# estimate in run final-1 (+7.2 ps here, -5.4 ps at sign-off), so the margin
# covers that shift as well as the 8 ps it had.
set hold_margin 20
set out $build_dir/groute
file mkdir $out

# Session with the slow and fast corners, as in the clock tree stage
read_db $build_dir/cts/$design.odb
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
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]

proc corner_timing {label} {
    set lines {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "timing %s %s %s worst %.1f total %.1f" $label $corner \
                [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
        }
    }
    puts [join $lines \n]
    return $lines
}

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
set timing_lines [corner_timing routed]

# Repair with global-route parasitics
# Only the nets that the repair touches are routed again. Slew and load are
# repaired with a 10% margin, since extracted wires come out a little slower
# than these estimates (up to 0.345 ns against 0.32 ns in run final-1).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
lappend timing_lines {*}[corner_timing func]

# Checkpoint and reports
write_db $out/$design.odb
report_stage $out/groute.txt

# Congestion of the window and predictor regions
# The heat map is drawn by the GUI, which runs off screen here.
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach name {window_region predictor_region} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    if {$area eq ""} {
        set area $corners
    } else {
        set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
            [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
}
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -area $area -width 1600 $out/window_congestion.png
} false

# Shift mode
set ::SIGNOFF_MODE shift
read_sdc constraints/$design.sdc
lappend timing_lines {*}[corner_timing shift]
set report [open $out/groute.txt a]
puts $report "# setup and hold at both corners (ps): stage, corner, check, worst slack, total negative slack"
puts $report [join $timing_lines \n]
close $report
