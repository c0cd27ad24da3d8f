# Hand-off views against each other and against their database
# (VIEWS=build/views ODB=build/flow/eco/fansipan_vaa.odb openroad -exit checks/views.tcl)
source flow/settings.tcl
source checks/common.tcl

set views_dir [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) ne "" ? $::env(VIEWS) : "build/views"}]
set odb_file [input_path ODB $build_dir/eco/$design.odb]
puts "views check of $views_dir against $odb_file"
set corners {SS FF}

proc view_file {name} {
    set path $::views_dir/$name
    if {![file isfile $path] || [file size $path] == 0} {
        judge 0 "view $name" "$path is missing or empty"
        finish views
    }
    return $path
}

proc read_text {path} {
    set channel [open $path]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Pin sets: dicts of pin name to direction
proc compare_pins {item reference pins} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $reference {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned "$name [dict get $pins $name]"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $reference $name]} {
            lappend extra $name
        }
    }
    if {[llength $missing] + [llength $extra] + [llength $turned] == 0} {
        judge 1 $item "[dict size $pins] pins, names and directions as in the database"
        return
    }
    set faults {}
    foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
        if {[llength $names]} {
            lappend faults "$label [llength $names]: [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}]"
        }
    }
    judge 0 $item [join $faults "; "]
}

# Every view of the hand-off
set absent {}
foreach suffix {.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef .sdc _shift.sdc} {
    set path $views_dir/$design$suffix
    if {![file isfile $path] || [file size $path] == 0} {
        lappend absent [file tail $path]
    }
}
judge [expr {[llength $absent] == 0}] "view files" \
    [expr {[llength $absent] ? "missing or empty: [join $absent {, }]" : "9 files present"}]

# Database ports and die
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set database_pins [dict create]
set database_supplies [dict create]
foreach bterm [$block getBTerms] {
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set database_supplies [$bterm getName] [string tolower [$bterm getSigType]]
    } else {
        dict set database_pins [$bterm getName] $direction
    }
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
figure database [format "%d signal ports, %d supply ports, die %.3f by %.3f um" \
    [dict size $database_pins] [dict size $database_supplies] $die_width $die_height]

# LEF abstract
set macros {}
set size {}
set lef_pins [dict create]
set lef_supplies [dict create]
set pin ""
foreach line [split [read_text [view_file $design.lef]] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        lappend macros $name
    } elseif {[regexp {^\s+SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s+DIRECTION\s+(\S+)\s*;} $line -> word]} {
        set direction [string tolower $word]
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {$pin ne "" && [regexp {^\s+END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
        if {$use in {POWER GROUND}} {
            dict set lef_supplies $pin [string tolower $use]
        } else {
            dict set lef_pins $pin $direction
        }
        set pin ""
    }
}
judge [expr {$macros eq [list $design]}] "lef macro" "macros in the file: [join $macros {, }]"
if {[llength $size] == 2} {
    lassign $size width height
    set tolerance [expr {0.5 / $dbu}]
    judge [expr {abs($width - $die_width) < $tolerance && abs($height - $die_height) < $tolerance}] "lef size" \
        [format "%s by %s um, die %.3f by %.3f um" $width $height $die_width $die_height]
} else {
    judge 0 "lef size" "no SIZE line"
}
compare_pins "lef pins" $database_pins $lef_pins
judge [expr {[lsort -stride 2 $lef_supplies] eq [lsort -stride 2 $database_supplies]}] "lef supply pins" \
    "[dict keys $lef_supplies], database [dict keys $database_supplies]"

# Netlist
# Its ports are read from the declarations of its one module.
set netlist [read_text [view_file $design.v]]
set modules [regexp -all -inline -line {^module\s+(\S+)} $netlist]
judge [expr {[llength $modules] == 2 && [lindex $modules 1] eq $design}] "netlist module" \
    "modules in the file: [join [dict values $modules] {, }]"
set netlist_pins [dict create]
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $netlist] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set netlist_pins "$name\[$bit\]" $direction
        }
    } else {
        dict set netlist_pins $name $direction
    }
}
compare_pins "netlist ports" $database_pins $netlist_pins
set physical_only [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s} $netlist]
judge [expr {$physical_only == 0}] "netlist without taps and fill" "$physical_only tap, fill or decap instances"

# Liberty models
set arcs [dict create]
foreach corner $corners {
    set library_name ${design}_$corner
    set path [view_file $library_name.lib]
    if {[catch {read_liberty $path} message]} {
        judge 0 "liberty $corner read" $message
        continue
    }
    set library [sta::find_liberty $library_name]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
    if {$cell eq "NULL"} {
        judge 0 "liberty $corner cell" "no cell $design in a library $library_name"
        continue
    }
    set pins [dict create]
    set supplies [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set members [list $port]
        if {[$port is_bus]} {
            set members {}
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                lappend members [$bits next]
            }
            $bits finish
        }
        foreach member $members {
            set direction [string map {bidirect inout} [sta::liberty_port_direction $member]]
            if {$direction in {power ground}} {
                dict set supplies [$member name] $direction
            } else {
                dict set pins [$member name] $direction
            }
        }
    }
    $ports finish
    compare_pins "liberty $corner pins" $database_pins $pins
    judge [expr {[lsort -stride 2 $supplies] eq [lsort -stride 2 $database_supplies]}] "liberty $corner supply pins" \
        "pg_pin [dict keys $supplies], database [dict keys $database_supplies]"

    # Corner of the model against the kit's library of that corner
    set model [read_text $path]
    set kit [read_text [lindex [liberty_files $corner] 0]]
    set conditions {}
    foreach text [list $model $kit] {
        set pair {}
        foreach attribute {nom_voltage nom_temperature} {
            if {[regexp "\\n\\s*$attribute\\s*:\\s*(-?\[0-9.\]+)\\s*;" $text -> value]} {
                lappend pair [expr {double($value)}]
            } else {
                lappend pair none
            }
        }
        lappend conditions $pair
    }
    lassign $conditions model_conditions kit_conditions
    judge [expr {$model_conditions eq $kit_conditions && "none" ni $model_conditions}] "liberty $corner conditions" \
        "voltage and temperature $model_conditions, kit's $corner library $kit_conditions"

    # Clock-to-output tables, by output pin, clock pin, edge and table
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line [split $model \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
            if {$type in {rising_edge falling_edge}} {
                dict set arcs $corner "$pin $related $type $table" [split [string map {" " ""} $values] ,]
            }
            set table ""
        }
    }
}

# The fast model's clock-to-output must lie below 90% of the slow one's in
# every entry. The kit's cells take about half as long at FF (DFFHQNx1 clock
# to output 28 against 52 ps at the smallest load), while a fast model written
# with both corners loaded kept up to 99% of the slow figures.
set fast_limit 0.9
if {[dict exists $arcs SS] && [dict exists $arcs FF]} {
    set slow [dict get $arcs SS]
    set fast [dict get $arcs FF]
    set faults {}
    set ratio 0.0
    dict for {key values} $slow {
        if {![dict exists $fast $key] || [llength [dict get $fast $key]] != [llength $values]} {
            lappend faults "$key missing in FF"
            continue
        }
        foreach slow_value $values fast_value [dict get $fast $key] {
            set ratio [expr {max($ratio, $fast_value / $slow_value)}]
            if {$fast_value > $fast_limit * $slow_value} {
                lappend faults "$key FF $fast_value, SS $slow_value"
                break
            }
        }
    }
    set keys [lsort -unique [concat [dict keys $slow] [dict keys $fast]]]
    if {[llength $keys] > [dict size $slow]} {
        lappend faults "[expr {[llength $keys] - [dict size $slow]}] arcs only in FF"
    }
    judge [expr {[dict size $slow] > 0 && [llength $faults] == 0}] "liberty FF below SS" \
        [format "clock-to-output in %d tables, FF at most %.2f of SS, limit %.2f%s" [dict size $slow] $ratio \
            $fast_limit [expr {[llength $faults] ? "; failing: [join [lrange $faults 0 1] {; }]" : ""}]]
} else {
    set missing [lmap corner $corners {expr {[dict exists $arcs $corner] ? [continue] : $corner}}]
    judge 0 "liberty FF below SS" "no clock-to-output tables in [join $missing { and }]"
}

finish views
