# Clock tree synthesis and post-tree repair of fansipan_vaa
source flow/settings.tcl
source flow/open.tcl

# Clock tree settings
# The tree is built from SLVT buffers and clock gates. With LVT buffers and
# RVT gates the mean insertion at SS was 338 ps (run cts-2), and SLVT takes
# about 15% off every stage, which brings it under the 300 ps budget for a
# few hundred cells of the SLVT allowance.
set clock_layer M5
set clock_vt SL
set trunk_buffer BUFx16f_ASAP7_75t_$clock_vt
set clock_gate ICGx4_ASAP7_75t_$clock_vt
set tree_buffers [list BUFx12_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt]
set port_clock_buffer BUFx12_ASAP7_75t_$clock_vt
# Port register limits, derived in the specification's budgets (Repair
# margins): the 30 ps budget less the largest move from this stage's estimate
# to the routed extraction, and about 5 ps. Measured on eco-5 and eco-6, the
# registers on the tree's own leaves and delay buffers moved -2.4 to +8.6 ps,
# and those on the copies of the late step -5.0 to +1.5 ps.
set early_limit -20.0
set late_limit 16.0
set copy_late_limit 23.5
set late_passes 3
# Masters that a driver of the late step's copies may be sized to, weakest
# first: each list holds one family of the same function and pins.
set copy_feed_sizes [list \
    [lmap size {ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} {string cat $size _ASAP7_75t_$clock_vt}] \
    [lmap size {BUFx12 BUFx12f BUFx16f BUFx24} {string cat $size _ASAP7_75t_$clock_vt}]]

# Repair margins, derived in the specification's budgets
set setup_margin 15
set hold_margin 12

set source_odb $build_dir/scan/$design.odb
if {[info exists ::env(STITCHED_ODB)] && $::env(STITCHED_ODB) ne ""} {
    set source_odb $::env(STITCHED_ODB)
}
set out $build_dir/cts
file mkdir $out

# Session with the slow and fast corners
# The macros have one typical view, which serves both corners. The flow
# times the func mode with scan_en left free, so that hold repair also
# covers the scan paths (QN to SI) that only the shift mode exercises.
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
read_sdc constraints/$design.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst slack and total negative slack at each corner, in ps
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

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. They are taken off the clock now and hung on the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_clocks $inst [[$pin getNet] getName]
    $pin disconnect
}

# Clock gates beside their registers
# Global placement leaves a clock gate near its enable logic, up to 85 um
# from the registers it clocks, and the ICGx1 of the RTL then drives that
# wire at over 200 ps of slew. Each gate moves to the centroid of its
# registers, where the tree builder puts the root of its subtree, and is
# sized to ICGx4, which has the same function and pins.
set gate_master [[ord::get_db] findMaster $clock_gate]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    $inst swapMaster $gate_master
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / $loads - [$master getWidth] / 2.0)}] \
        [expr {round($y / $loads - [$master getHeight] / 2.0)}]
}
detailed_placement

# core_clk root and trunk
# The root buffer sits at the west edge beside the clock pin. Its output is
# the trunk, which runs east along the middle of the logic band to the
# centroid of the registers and clock gates on the clock, where the tree
# builder puts the top of its tree. A chain of trunk buffers would only add
# insertion delay, since one BUFx16f drives the 90 um of M5 within 30 ps.
set clock_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] core_clk_root]
set trunk_net [odb::dbNet_create $block core_clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net
$root setLocation [expr {[[$block getCoreArea] xMin] + $dbu}] [expr {round($trunk_y * $dbu)}]
$root setPlacementStatus PLACED

# Tree
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
set timing_lines [corner_timing placed]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $trunk_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# Clock buffers near their loads
# Where the centroid of a tree buffer's loads falls on a macro, legalization
# puts the buffer beside the macro's halo. The leaves of predictor/head_clock
# ended up west of the gap table, 56 to 97 um from their registers in the pin
# strip east of it, and those clock pins reached 137.7 ps of slew at TT
# against 60 ps in run final-1. Each buffer that far from its loads is moved
# onto the load nearest their centroid and legalized there.
set buffer_reach 20.0
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    set x 0.0
    set y 0.0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend loads [list $load_x $load_y [$iterm getInst]]
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    if {[llength $loads] == 0} continue
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    if {$distance <= $buffer_reach} continue
    set nearest ""
    foreach load $loads {
        lassign $load load_x load_y load_inst
        set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $gap < $best} {
            set nearest $load_inst
            set best $gap
        }
    }
    $inst setLocation {*}[$nearest getLocation]
    $inst setPlacementStatus PLACED
    puts [format "cts: %s moved %.1f um to %s, beside its loads" [$inst getName] $distance [$nearest getName]]
    incr moved
}
puts "cts: $moved tree buffers moved to their loads"
detailed_placement

# SRAM clocks on the register tree
# Each macro gets a buffer of its own, fed from the net one level above the
# nearest leaf buffer of the ungated core_clk tree. Its clock then arrives
# a little ahead of the registers that it exchanges data with, which eases
# the 50 ps hold at its inputs and leaves its read paths the setup margin.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers 0
    foreach iterm [$output getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers > 0 && [clock_root [[$inst findITerm A] getNet]] eq "core_clk"} {
        lappend leaves $inst
    }
}
puts "cts: [llength $leaves] leaf buffers on the ungated core_clk tree"
if {[llength $leaves] == 0} {
    error "cts: no leaf buffer on the ungated core_clk tree for the SRAM clocks"
}

set index 0
dict for {macro net_name} $macro_clocks {
    if {$net_name ne "core_clk"} {
        error "cts: [$macro getName] was clocked by $net_name, not core_clk"
    }
    set pin_box [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - [$pin_box yMin])}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    [$macro findITerm clk] connect $macro_net
    $buffer setLocation $pin_x [expr {[[$macro getBBox] yMin] - 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clock from %s, leaf %s %.1f um away" [$macro getName] [$feed getName] [$nearest getName] \
        [expr {$best / double($dbu)}]]
    incr index
}
detailed_placement
global_connect

# Timing after the tree
# The SDC is read again with the tree built, so that clocks propagate and
# the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
lappend timing_lines {*}[corner_timing tree]

# Clock arrival at one pin and corner: the rising edge's latency, midway
# between the early and the late arrival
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

# Summed in ascending order, so that the mean does not depend on the order
# in which the timer lists the pins
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}[lsort -real $values]] / double([llength $values])}]
}

# Port registers late enough
# The port budgets count from the mean arrival of all core_clk registers.
# The window's and predictor's registers sit deep behind clock gates and pull
# that mean up, so the ungated stream port registers arrive early (39.6 ps in
# run cts-2, against the specification's 30 ps). The early port registers of
# each leaf net get a tree buffer of their own, which delays them by about
# 20 ps. The limit is derived with the late limits above: -30 ps, plus the
# largest measured move toward the early side (5.0 ps) and about 5 ps.
proc port_register_offsets {corner} {
    sta::worst_slack_cmd max
    set values [latencies [all_registers -clock_pins -clock core_clk] $corner]
    set average [mean $values]
    set cells [concat \
        [get_fanout -from [get_ports -filter "direction == input" {s_axis_* m_axis_*}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -filter "direction == output" {s_axis_* m_axis_*}] -startpoints_only -only_cells]]
    set offsets {}
    # A register on both an input and an output path is listed once. The
    # registers are taken in order of name: an order of the handles would
    # follow memory addresses and change from run to run.
    set cells_by_name [dict create]
    foreach cell $cells {
        dict set cells_by_name [get_full_name $cell] $cell
    }
    foreach cell [lmap name [lsort [dict keys $cells_by_name]] {dict get $cells_by_name $name}] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        lappend offsets [list $pin [expr {[clock_latency $pin $corner] - $average}]]
    }
    set low [tcl::mathfunc::min {*}[lmap entry $offsets {lindex $entry 1}]]
    set high [tcl::mathfunc::max {*}[lmap entry $offsets {lindex $entry 1}]]
    puts [format "cts: %s core_clk mean %.1f ps, %d port registers from %+.1f to %+.1f ps of it" \
        $corner $average [llength $offsets] $low $high]
    return $offsets
}

set early [dict create]
foreach entry [port_register_offsets ss] {
    lassign $entry pin offset
    if {$offset < $early_limit} {
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
}
set delay_master [[ord::get_db] findMaster $port_clock_buffer]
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
    puts "cts: [llength $pins] port registers on $net_name behind port_clock_delay_$delay_index"
    incr delay_index
}

# Port registers that arrive too late
# The packer's output registers sit behind clock gates in the south-east
# strip, farthest from the trunk, and the core reset synchronizer, which
# gates s_axis_tready and m_axis_tvalid, hung on a far leaf: up to 34 ps after
# the mean in the first run with the SLVT tree. Such a register moves one
# buffer up, onto a copy of the buffer that feeds its leaf buffer. Hanging
# them on that buffer's own net instead (run cts-4) gave one packer net 70
# loads and a trunk net a register 60 um away, and 75 clock pins reached
# 102 ps of slew at TT against 60 ps after routing. Each copy therefore takes
# at most late_group_size registers of one parent, in order of x, whose
# bounding box stays within late_group_span um of half-perimeter, and sits at
# their centroid. The widest group of run cts-5 spanned 34 um and routed
# within the slew limit; in run cts-7b, without the span, one group joined
# nine packer registers at the south edge with three ingress registers 55 um
# north of them.
set late_group_size 12
set late_group_span 40
set late_moves 0
set late_index 0
# Each copy loads the net that feeds its parent, so the parent's other loads,
# whole leaves among them, arrive later than before. In run cts-5 that took
# ten ungated packer registers on two trunk-register leaves to +24.2 ps, and
# routing then to +32.2 ps. The step is therefore repeated on the new
# estimate, at most late_passes times, for the registers still on the tree's
# own leaves. A register on a copy is not moved again: a second move loaded
# the upper nets so much that others reached +46 ps (run cts-7a).
#
# The copies load the net that feeds their parent, and so its driver. In run
# cts-9 one pass hung six BUFx16f copies, 70 um apart, on the ICGx4 of an
# output packer entry, whose registers on the copies then arrived at up to
# +32.5 ps, against +30.2 ps on their leaves before the move. Each driver of
# a net that gains copies is therefore sized, within its family of
# copy_feed_sizes, to the weakest master at which the registers on its
# copies meet copy_late_limit and no port register falls below early_limit,
# or else to the master that gives its copies the earliest latest register.
# On the database of run cts-9, ICGx6p67DC brought that gate's copies to
# +16.1 ps and the port registers to -19.4..+16.1 ps.
proc size_copy_feed {feed_name} {
    global block copy_feed_sizes copy_late_limit early_limit
    set feed [$block findNet $feed_name]
    set driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        puts "cts: copies on $feed_name have no driver to size"
        return
    }
    set current [[$driver getMaster] getName]
    set sizes {}
    foreach family $copy_feed_sizes {
        set at [lsearch -exact $family $current]
        if {$at >= 0} {
            set sizes [lrange $family $at end]
        }
    }
    if {[llength $sizes] == 0} {
        puts "cts: driver [$driver getName] of copies is a $current, which has no larger size listed"
        return
    }
    set copy_nets {}
    foreach iterm [$feed getITerms] {
        set inst [$iterm getInst]
        if {[string match port_clock_early_* [$inst getName]] && [$iterm isInputSignal]} {
            lappend copy_nets [[$inst findITerm Y] getNet]
        }
    }
    set chosen ""
    set best ""
    foreach size $sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set copy_latest -1000.0
        set earliest 1000.0
        foreach entry [port_register_offsets ss] {
            lassign $entry pin offset
            set earliest [expr {min($earliest, $offset)}]
            if {[lsearch -exact $copy_nets [[sta::sta_to_db_pin $pin] getNet]] >= 0} {
                set copy_latest [expr {max($copy_latest, $offset)}]
            }
        }
        puts [format "cts: %s as %s: its copies' latest port register %+.1f ps, earliest port register %+.1f ps" \
            [$driver getName] $size $copy_latest $earliest]
        if {$best eq "" || $copy_latest < [lindex $best 1]} {
            set best [list $size $copy_latest]
        }
        if {$copy_latest <= $copy_late_limit && $earliest >= $early_limit} {
            set chosen $size
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lindex $best 0]
    }
    $driver swapMaster [[ord::get_db] findMaster $chosen]
    puts "cts: driver [$driver getName] of [llength $copy_nets] copies sized from $current to $chosen"
}

for {set pass 1} {$pass <= $late_passes} {incr pass} {
    estimate_parasitics -placement
    set late [dict create]
    set unmovable {}
    foreach entry [port_register_offsets ss] {
        lassign $entry pin offset
        if {$offset <= $late_limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match port_clock_early_net_* [[$iterm getNet] getName]]} continue
        lappend unmovable [format "%s %+.1f" [get_full_name $pin] $offset]
        set leaf_driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set leaf_driver [$candidate getInst]
            }
        }
        if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
        set parent ""
        foreach candidate [[[$leaf_driver findITerm A] getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set parent [$candidate getInst]
            }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
        set unmovable [lrange $unmovable 0 end-1]
        set box [[$iterm getInst] getBBox]
        dict lappend late [$parent getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    foreach register $unmovable {
        puts "cts: late pass $pass: $register ps, but not behind two tree buffers, left in place"
    }
    if {[dict size $late] == 0} break
    set pass_moves 0
    set pass_first $late_index
    set pass_feeds {}
    dict for {parent_name registers} $late {
        set parent [$block findInst $parent_name]
        set feed [[$parent findITerm A] getNet]
        if {[lsearch -exact $pass_feeds [$feed getName]] < 0} {
            lappend pass_feeds [$feed getName]
        }
        set groups {}
        foreach register [lsort -integer -index 0 $registers] {
            lassign $register register_x register_y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                set group [lindex $groups $index]
                if {[llength $group] >= $late_group_size} continue
                set xs [concat [lmap member $group {lindex $member 0}] $register_x]
                set ys [concat [lmap member $group {lindex $member 1}] $register_y]
                set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                if {$span <= $late_group_span * $dbu} {
                    lset groups $index [concat $group [list $register]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $register]
            }
        }
        foreach group $groups {
            set copy [odb::dbInst_create $block [$parent getMaster] port_clock_early_$late_index]
            set early_net [odb::dbNet_create $block port_clock_early_net_$late_index]
            $early_net setSigType CLOCK
            set x 0
            set y 0
            foreach register $group {
                lassign $register register_x register_y iterm
                $iterm disconnect
                $iterm connect $early_net
                incr x $register_x
                incr y $register_y
            }
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $early_net
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr pass_moves [llength $group]
            incr late_index
        }
    }
    incr late_moves $pass_moves
    puts "cts: late pass $pass moved $pass_moves port registers onto [expr {$late_index - $pass_first}] copies"
    foreach feed_name $pass_feeds {
        size_copy_feed $feed_name
    }
}
puts "cts: $late_moves late port registers moved one buffer up their tree, onto $late_index copies of its buffers"
estimate_parasitics -placement
set copy_latest -1000.0
set leaf_latest -1000.0
set earliest 1000.0
foreach entry [port_register_offsets ss] {
    lassign $entry pin offset
    set earliest [expr {min($earliest, $offset)}]
    if {[string match port_clock_early_net_* [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
        set copy_latest [expr {max($copy_latest, $offset)}]
    } else {
        set leaf_latest [expr {max($leaf_latest, $offset)}]
    }
}
puts [format "cts: latest port registers %+.1f ps on the tree's leaves (limit %+.1f), %+.1f ps on copies (limit %+.1f), earliest %+.1f ps (limit %+.1f)" \
    $leaf_latest $late_limit $copy_latest $copy_late_limit $earliest $early_limit]
if {$leaf_latest > $late_limit || $copy_latest > $copy_late_limit || $earliest < $early_limit} {
    error "cts: port registers outside their limits after the late step"
}
detailed_placement
estimate_parasitics -placement
port_register_offsets ss

# Setup and hold repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
lappend timing_lines {*}[corner_timing func]

# Checkpoint and reports
write_db $out/$design.odb
report_stage $out/cts.txt

# Clock report: insertion delay and skew of the registers, how far the
# registers on port paths lie from their clock's mean, and the SRAM clocks
sta::worst_slack_cmd max
set port_groups {
    core_clk {s_axis_* m_axis_*}
    cfg_clk {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
}
set report [open $out/clock.txt w]
puts $report "# Clock tree of $design, written by flow/cts.tcl"
puts $report "# rising-edge latency in ps, midway between early and late arrival"
set root_box [$root getBBox]
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    puts $report [format "core_clk trunk from %s at %.1f %.1f to %s at %.1f %.1f" [$root getName] \
        [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}] \
        [[$iterm getInst] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set register_means {}
foreach corner {ss ff} {
    foreach {clock port_pattern} $port_groups {
        set values [latencies [all_registers -clock_pins -clock $clock] $corner]
        set average [mean $values]
        dict set register_means $clock $corner $average
        set lowest [tcl::mathfunc::min {*}$values]
        set highest [tcl::mathfunc::max {*}$values]
        puts $report [format "%s %s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f" \
            $clock $corner [llength $values] $lowest $average $highest [expr {$highest - $lowest}]]

        set cells [concat \
            [get_fanout -from [get_ports -filter "direction == input" $port_pattern] -endpoints_only -only_cells] \
            [get_fanin -to [get_ports -filter "direction == output" $port_pattern] -startpoints_only -only_cells]]
        set clock_pins {}
        foreach cell $cells {
            if {[string match SDFH* [get_property $cell ref_name]]} {
                lappend clock_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
            }
        }
        set values [latencies $clock_pins $corner]
        set deviation [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $average)}}]]
        puts $report [format "%s %s port_registers %d min %.1f max %.1f deviation_from_mean %.1f" \
            $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $deviation]
    }
    foreach pin [get_pins */macro/clk] {
        set latency [clock_latency $pin $corner]
        puts $report [format "sram %s %s latency %.1f registers_mean %.1f" [get_full_name [$pin instance]] $corner \
            $latency [dict get $register_means core_clk $corner]]
    }
}
close $report

# Shift mode, with both clocks at 100 MHz and the scan controls held on
set ::SIGNOFF_MODE shift
read_sdc constraints/$design.sdc
lappend timing_lines {*}[corner_timing shift]
set report [open $out/cts.txt a]
puts $report "# setup and hold at both corners (ps): stage, corner, check, worst slack, total negative slack"
puts $report [join $timing_lines \n]
close $report
