# Fan-in cones of the new and changed registers in the patched netlist
# (openroad, run by eco/saturated.mk)
source flow/settings.tcl

set patched_netlist $::env(PATCHED_NETLIST)
set base_instances $::env(BASE_INSTANCES)
set out $::env(CONES_OUT)

# Registers whose next state the patch changes. Every other register of the
# released design keeps its function, which the equivalence check proves.
# Names are given as the database holds them, without the cell type that
# synthesis appends after "$".
set changed_registers [list {register_port/read_hold\[12\]}]

# Patched netlist, linked flat
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [liberty_files SS] $macro_libs] {
    read_liberty $lib
}
read_verilog $patched_netlist
link_design $design
set block [ord::get_db_block]

# Instances of the released database
set base [dict create]
set channel [open $base_instances]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        dict set base $line 1
    }
}
close $channel

# Units that the patch changes. A cell of any other unit keeps its name in
# the released database, so the cone ends at its output there.
set changed_units {ingress grid_reader predictor register_port}

proc is_register {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Targets: registers that the base lacks, and the changed ones
set targets [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [$inst getName]
    if {![dict exists $base $name]} {
        dict set targets $name new
        continue
    }
    if {[lindex [split $name $] 0] in $changed_registers} {
        dict set targets $name changed
    }
}
foreach register $changed_registers {
    if {[lsearch -exact [lmap name [dict keys $targets] {lindex [split $name $] 0}] $register] < 0} {
        error "cones: $register is no register of the patched netlist"
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    error "cones: net [$net getName] has no driver"
}

# Walk back from each target's data input to registers, macros and ports.
# Combinational gates on the way are copied; the copy of a gate that the
# patched design shares with unchanged logic is the cost of the cone.
set gates [dict create]
set boundary [dict create]
set visited [dict create]
set pending {}
dict for {name kind} $targets {
    lappend pending [[[$block findInst $name] findITerm D] getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[dict exists $visited $net_name]} continue
    dict set visited $net_name 1
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
        dict set boundary $net_name [list port [lindex $driver 1]]
        continue
    }
    lassign $driver kind inst pin
    set inst_name [$inst getName]
    if {[dict exists $targets $inst_name]} continue
    set unit [lindex [split $inst_name /] 0]
    set kept_unit [expr {[string first / $inst_name] > 0 && $unit ni $changed_units}]
    if {$kept_unit || [is_register $inst] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        if {![dict exists $base $inst_name]} {
            error "cones: $inst_name drives the cone but is neither in the base nor a target"
        }
        dict set boundary $net_name [list inst $inst_name $pin]
        continue
    }
    dict set gates $inst_name 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# Clock of each target: the leaf of the released tree is chosen at placement
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "port"} {
        return $driver
    }
    lassign $driver kind driver_inst pin
    return [list inst [$driver_inst getName] $pin]
}

# Cone file
set report [open $out w]
puts $report "# Cones of the new and changed registers of $patched_netlist, written by eco/cones.tcl"
puts $report "# target NAME MASTER new|changed CLOCK_SOURCE; gate NAME MASTER; pin INST PIN NET; boundary NET SOURCE"
dict for {name kind} $targets {
    set inst [$block findInst $name]
    puts $report [list target $name [[$inst getMaster] getName] $kind [clock_source $inst]]
}
foreach name [lsort [dict keys $gates]] {
    set inst [$block findInst $name]
    puts $report [list gate $name [[$inst getMaster] getName]]
}
dict for {name kind} $targets {
    set inst [$block findInst $name]
    foreach pin {D QN} {
        puts $report [list pin $name $pin [[[$inst findITerm $pin] getNet] getName]]
    }
}
foreach name [lsort [dict keys $gates]] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $report [list pin $name [[$iterm getMTerm] getName] [$net getName]]
    }
}
dict for {net source} $boundary {
    puts $report [list boundary $net $source]
}
close $report

# Cells by unit
set units [dict create]
foreach name [dict keys $gates] {
    dict incr units [lindex [split $name /] 0]
}
puts "cones: [dict size $targets] registers ([llength [lsearch -all [dict values $targets] new]] new), [dict size $gates] gates, [dict size $boundary] boundary nets"
dict for {unit count} $units {
    puts "cones: $unit $count gates"
}
