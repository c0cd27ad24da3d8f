# Stream port registers' clock arrival against the core_clk mean at SS, one
# line a register, for comparing a stage's estimate with the routed extraction
# (runs/port_register_drift.py). It judges nothing.
# (ODB=build/flow/cts/fansipan_vaa.odb [SPEF=...] OUT=offsets.txt openroad -exit runs/port_register_offsets.tcl)
# Without SPEF the clock tree stage's estimate is used: placement parasitics
# with the clock wires on M5.
source flow/settings.tcl
foreach variable {ODB OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "port_register_offsets: $variable is not set"
    }
}
read_db $::env(ODB)
source $platform_dir/liberty_suppressions.tcl
define_corners ss
foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty -corner ss $lib
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set source "extraction $::env(SPEF)"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
}

# Rising-edge latency midway between the early and the late arrival, as the
# clock tree stage and checks/clock_tree.tcl take it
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

sta::worst_slack_cmd max
set sum 0.0
set count 0
set missing 0
foreach pin [all_registers -clock_pins -clock core_clk] {
    set latency [clock_latency $pin ss]
    if {$latency eq ""} {
        incr missing
        continue
    }
    set sum [expr {$sum + $latency}]
    incr count
}
if {$count == 0 || $missing} {
    error "port_register_offsets: $missing of [expr {$count + $missing}] register clock pins without latency"
}
set average [expr {$sum / $count}]
set cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" {s_axis_* m_axis_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" {s_axis_* m_axis_*}] -startpoints_only -only_cells]]
set channel [open $::env(OUT) w]
puts $channel "# port register offsets from the core_clk mean at SS, $::env(ODB), $source"
puts $channel [format "mean %.2f registers %d" $average $count]
foreach cell [lsort -unique $cells] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set latency [clock_latency $pin ss]
    if {$latency eq ""} {
        error "port_register_offsets: no latency at [get_full_name $pin]"
    }
    puts $channel [format "%s %.2f %s" [get_full_name $cell] [expr {$latency - $average}] \
        [get_full_name [get_nets -of_objects $pin]]]
}
close $channel
puts "port_register_offsets: [get_full_name [lindex $cells 0]] ... written to $::env(OUT)"
