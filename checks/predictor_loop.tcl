# Register stages of the predictor loop, measured on a synthesized or final netlist
# (NETLIST=build/flow/eco/fansipan_vaa.v openroad -exit checks/predictor_loop.tcl)

source [file dirname [info script]]/common.tcl
source flow/settings.tcl

set netlist [input_path NETLIST build/flow/synth/$design.v]
set stage_limit 4
puts "predictor loop check of $netlist"

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design -hier $design
set block [ord::get_db_block]

# Window and predictor instances of the top, by the module they instantiate
proc child_instance {module_name} {
    set found {}
    foreach child [[[ord::get_db_block] getTopModule] getChildren] {
        if {[regexp "^${module_name}(\\\$|\$)" [[$child getMaster] getName]]} {
            lappend found $child
        }
    }
    return $found
}

proc leaf_instances {module} {
    set leaves [$module getInsts]
    foreach child [$module getChildren] {
        lappend leaves {*}[leaf_instances [$child getMaster]]
    }
    return $leaves
}

proc is_flop {inst} {
    return [regexp {^(ASYNC_)?DFF|^SDF} [[$inst getMaster] getName]]
}

# Window and predictor flops
# The synthesized netlist keeps the modules. The flow writes a flat netlist,
# in which the flops keep their hierarchical names (window/..., predictor/...),
# and there every flop outside the window is searched, so that a register on
# the loop counts whatever its name.
set scope {}
set slots {}
if {[llength [[$block getTopModule] getChildren]]} {
    set window [child_instance vaa_window]
    set predictor [child_instance vaa_predictor]
    if {[llength $window] != 1 || [llength $predictor] != 1} {
        judge 0 "window and predictor" "expected one instance of each in the top, found [llength $window] and [llength $predictor]"
        finish predictor_loop
    }
    set window_path [$window getHierarchicalName]
    set predictor_path [$predictor getHierarchicalName]
    foreach inst [leaf_instances [$window getMaster]] {
        if {[is_flop $inst]} {
            dict set scope $inst window
            dict set slots $inst 1
        }
    }
    foreach inst [leaf_instances [$predictor getMaster]] {
        if {[is_flop $inst]} {
            dict set scope $inst predictor
        }
    }
    set predictor_flops [expr {[dict size $scope] - [dict size $slots]}]
} else {
    set window_path window
    set predictor_path predictor
    set predictor_flops 0
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $window_path/* $name]} {
            dict set scope $inst window
            dict set slots $inst 1
        } else {
            dict set scope $inst other
            if {[string match $predictor_path/* $name]} {
                incr predictor_flops
            }
        }
    }
    if {[dict size $slots] == 0 || $predictor_flops == 0} {
        judge 0 "window and predictor" "flat netlist without flops named $window_path/* or $predictor_path/*"
        finish predictor_loop
    }
    figure "flat netlist" "[expr {[dict size $scope] - [dict size $slots]}] flops outside the window searched"
}
figure "window instance" "$window_path ([dict size $slots] slot flops)"
figure "predictor instance" "$predictor_path ($predictor_flops flops)"

# Flops in scope whose data input a net reaches through combinational cells.
# Clock gates, latches, macros and other flops end a walk.
set reach {}
proc net_reach {net} {
    global reach scope
    if {[dict exists $reach $net]} {
        return [dict get $reach $net]
    }
    dict set reach $net {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scope $inst]} {
                dict set flops $inst 1
            }
            continue
        }
        if {[$master isBlock] || [regexp {^(ICG|D[HL]Lx)} [$master getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach flop [net_reach [$output getNet]] {
                dict set flops $flop 1
            }
        }
    }
    set flops [dict keys $flops]
    dict set reach $net $flops
    return $flops
}

proc successors {flop} {
    set next {}
    foreach iterm [$flop getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach target [net_reach [$iterm getNet]] {
            dict set next $target 1
        }
    }
    return [dict keys $next]
}

# Forward walk, stage by stage, from the slot flops
set edges {}
set reached {}
set frontier [dict keys $slots]
set closing 0
while {[llength $frontier]} {
    set next {}
    foreach flop $frontier {
        set targets [successors $flop]
        dict set edges $flop $targets
        foreach target $targets {
            if {[dict exists $slots $target]} {
                incr closing
                continue
            }
            if {![dict exists $reached $target]} {
                dict set reached $target 1
                lappend next $target
            }
        }
    }
    set frontier $next
}

# Registers on some path from a slot back to a slot
set feeds_slot {}
set changed 1
while {$changed} {
    set changed 0
    foreach flop [dict keys $reached] {
        if {[dict exists $feeds_slot $flop]} continue
        foreach target [dict get $edges $flop] {
            if {[dict exists $slots $target] || [dict exists $feeds_slot $target]} {
                dict set feeds_slot $flop 1
                set changed 1
                break
            }
        }
    }
}
set loop [dict keys $feeds_slot]

if {$closing == 0 || [llength $loop] == 0} {
    judge 0 "predictor loop" "no path leads from a window slot flop through the predictor back to a slot's data input"
    finish predictor_loop
}

# Longest and shortest register count from a slot to a slot, over the loop's
# registers in topological order; a register that holds its own value (a load
# enable through a multiplexer) is one stage.
set indegree {}
foreach flop $loop {
    dict set indegree $flop 0
}
foreach flop $loop {
    foreach target [dict get $edges $flop] {
        if {$target ne $flop && [dict exists $feeds_slot $target]} {
            dict incr indegree $target
        }
    }
}
set longest {}
set shortest {}
foreach flop [dict keys $slots] {
    foreach target [dict get $edges $flop] {
        if {[dict exists $feeds_slot $target]} {
            dict set longest $target 2
            dict set shortest $target 2
        }
    }
}
set ready [lmap flop $loop {expr {[dict get $indegree $flop] == 0 ? $flop : [continue]}}]
set ordered 0
set loop_longest 0
set loop_shortest 1000000
while {[llength $ready]} {
    set ready [lassign $ready flop]
    incr ordered
    foreach target [dict get $edges $flop] {
        if {[dict exists $slots $target]} {
            set loop_longest [expr {max($loop_longest, [dict get $longest $flop])}]
            set loop_shortest [expr {min($loop_shortest, [dict get $shortest $flop])}]
            continue
        }
        if {$target eq $flop || ![dict exists $feeds_slot $target]} continue
        dict set longest $target [expr {max([expr {[dict exists $longest $target] ? [dict get $longest $target] : 0}], [dict get $longest $flop] + 1)}]
        dict set shortest $target [expr {min([expr {[dict exists $shortest $target] ? [dict get $shortest $target] : 1000000}], [dict get $shortest $flop] + 1)}]
        dict incr indegree $target -1
        if {[dict get $indegree $target] == 0} {
            lappend ready $target
        }
    }
}
foreach flop [dict keys $slots] {
    foreach target [dict get $edges $flop] {
        if {[dict exists $slots $target]} {
            set loop_shortest 1
        }
    }
}

# Registers of each stage, named by their base name
proc base_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    regsub {\.?node$} $name {} name
    return $name
}
set groups {}
foreach flop $loop {
    dict lappend groups [dict get $longest $flop] [base_name $flop]
}
foreach stage [lsort -integer [dict keys $groups]] {
    set counts {}
    foreach name [dict get $groups $stage] {
        dict incr counts $name
    }
    set names [lmap {name count} $counts {string cat "$name ($count)"}]
    if {[llength $names] > 6} {
        set names [concat [lrange $names 0 5] "[expr {[llength $names] - 6}] more"]
    }
    figure "stage $stage registers" [join $names ", "]
}

if {$ordered != [llength $loop]} {
    judge 0 "predictor loop" "the loop's registers form a further loop of their own ([expr {[llength $loop] - $ordered}] registers), so its latency is not fixed"
} else {
    judge [expr {$loop_longest <= $stage_limit}] "predictor loop" \
        [format "%d register stages from a slot read to a slot write (shortest path %d, %d registers in the loop besides the slots; limit %d)" \
            $loop_longest $loop_shortest [llength $loop] $stage_limit]
}

finish predictor_loop
