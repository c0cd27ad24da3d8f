# Clock insertion and port-register arrival on a routed database with extracted parasitics, judged at SS
# (ODB=build/flow/eco/fansipan_vaa.odb SPEF=build/signoff/fansipan_vaa/parasitics/SS.spef [CORNER=FF]
#  openroad -exit checks/clock_tree.tcl)
source flow/settings.tcl
source checks/common.tcl

# Corner
# The limits hold at SS only. CORNER=FF reports the same figures with the
# FF libraries and judges nothing but the parasitics.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    judge 0 input "CORNER must be SS or FF, not $corner"
    finish clock_tree
}
set judged [expr {$corner eq "SS"}]

set odb_file [input_path ODB $build_dir/eco/$design.odb]
set spef_file [input_path SPEF build/signoff/$design/parasitics/$corner.spef]
puts "clock tree check of $odb_file with $spef_file at $corner"

# Limits
set insertion_limit 300.0
set port_limit 30.0

# Session of the corner with the extracted parasitics
# The corner is named ss (or ff), as in the clock tree stage, because the
# latency procedures below pick the paths of one corner by name.
set corner_name [string tolower $corner]
read_db $odb_file
source $platform_dir/liberty_suppressions.tcl
define_corners $corner_name
foreach lib [concat [liberty_files $corner] $macro_libs] {
    read_liberty -corner $corner_name $lib
}
read_spef $spef_file
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# Parasitics of this database
# A SPEF of another layout leaves nets without parasitics, and their wires
# then time as zero delay, so the latencies would look better than they are.
# A driver without loads has no wire and is not counted (unused SRAM read
# bits and buffers that the ECO left without loads). A listed name that
# matches no pin or port counts as unannotated.
proc load_count {pin_name} {
    set block [ord::get_db_block]
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins]} {
        set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } else {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            return -1
        }
        set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    judge 0 "parasitics annotated" "report_parasitic_annotation gave no driver counts: [string range [string trim $annotation] 0 200]"
    finish clock_tree
}
# The report lists each unannotated driver, then each partly annotated
# driver with its unannotated loads indented below it.
set section ""
set listed [dict create unannotated 0 partial 0]
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)\s*$} $line -> name] && $section ne ""} {
        dict incr listed $section
        if {$section eq "partial" || [load_count $name] != 0} {
            lappend missing $name
        }
    }
}
if {[dict get $listed unannotated] != $unannotated || [dict get $listed partial] != $partial} {
    judge 0 "parasitics annotated" [format "%d and %d drivers listed, but %d unannotated and %d partly annotated counted" \
        [dict get $listed unannotated] [dict get $listed partial] $unannotated $partial]
    finish clock_tree
}
judge [expr {[llength $missing] == 0}] "parasitics annotated" \
    [format "%d loaded nets without full parasitics (%d drivers without parasitics, %d partly annotated)%s" \
        [llength $missing] $unannotated $partial [expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]]

# Clock latency as the clock tree stage reports it: the rising edge at the
# pin, midway between the early and the late arrival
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

proc latencies {pins corner} {
    set values {}
    foreach pin $pins {
        set latency [clock_latency $pin $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SDFH flops on paths from the inputs and to the outputs of the named ports
proc port_register_clock_pins {patterns} {
    set cells [concat \
        [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -only_cells]]
    set pins {}
    foreach cell [lsort -unique $cells] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        }
    }
    return $pins
}

sta::worst_slack_cmd max
set port_groups {
    core_clk {s_axis_* m_axis_*}
    cfg_clk {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
}
set register_means {}
foreach {clock port_patterns} $port_groups {
    # Insertion delay of the clock's registers
    set register_pins [all_registers -clock_pins -clock $clock]
    set values [latencies $register_pins $corner_name]
    if {[llength $values] == 0} {
        judge 0 "$clock insertion" "no latency at any of [llength $register_pins] register clock pins"
        continue
    }
    set average [mean $values]
    dict set register_means $clock $average
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set text [format "mean %.1f ps over %d register clock pins" $average [llength $values]]
    if {[llength $values] < [llength $register_pins]} {
        append text ", [expr {[llength $register_pins] - [llength $values]}] without latency"
    }
    if {$clock eq "core_clk" && $judged} {
        judge [expr {$average < $insertion_limit && [llength $values] == [llength $register_pins]}] \
            "core_clk mean insertion" "$text; limit 300"
        figure "core_clk insertion range" [format "min %.1f max %.1f skew %.1f ps" $lowest $highest [expr {$highest - $lowest}]]
    } else {
        figure "$clock insertion" [format "%s, min %.1f max %.1f skew %.1f" $text $lowest $highest [expr {$highest - $lowest}]]
    }

    # Port registers against the clock's mean arrival
    set port_pins [port_register_clock_pins $port_patterns]
    set port_values [latencies $port_pins $corner_name]
    if {[llength $port_values] == 0 || [llength $port_values] < [llength $port_pins]} {
        judge 0 "$clock port registers" "latency at [llength $port_values] of [llength $port_pins] port register clock pins"
        continue
    }
    set deviation [tcl::mathfunc::max {*}[lmap value $port_values {expr {abs($value - $average)}}]]
    set text [format "%d registers from %+.1f to %+.1f ps of the mean, deviation %.1f ps" [llength $port_values] \
        [expr {[tcl::mathfunc::min {*}$port_values] - $average}] [expr {[tcl::mathfunc::max {*}$port_values] - $average}] \
        $deviation]
    if {$clock eq "core_clk" && $judged} {
        judge [expr {$deviation <= $port_limit}] "stream port registers" "$text; limit 30"
    } else {
        figure "$clock port registers" $text
    }
}

# SRAM clock pins
set macro_pins [get_pins */macro/clk]
if {[llength $macro_pins] != 9} {
    judge 0 "sram clock pins" "[llength $macro_pins] macro clock pins found, 9 expected"
}
foreach pin $macro_pins {
    set latency [clock_latency $pin $corner_name]
    if {$latency eq ""} {
        judge 0 "sram clock latency" "no latency at [get_full_name $pin]"
        continue
    }
    set text [format "%.1f ps" $latency]
    if {[dict exists $register_means core_clk]} {
        append text [format " (%+.1f ps of the core_clk mean)" [expr {$latency - [dict get $register_means core_clk]}]]
    }
    figure "sram [get_full_name [$pin instance]]" $text
}

finish clock_tree
