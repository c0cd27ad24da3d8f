# Hand-off views of fansipan_vaa, one view a session
# (VIEW=lef|netlist|sdc|SS|FF ODB=... OUT=... [SDC=...] [SPEF=...] [CLOCK_TREE_BUILT=0]
#  openroad -exit flow/views.tcl)
source flow/settings.tcl

foreach variable {VIEW ODB OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "views: $variable is not set"
    }
}
set view $::env(VIEW)
if {$view ni {lef netlist sdc SS FF}} {
    error "views: VIEW must be lef, netlist, sdc, SS or FF, not $view"
}
set out_file $::env(OUT)
set sdc_file [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/$design.sdc"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
file mkdir [file dirname $out_file]
read_db $::env(ODB)
set block [ord::get_db_block]

# Abstract
# Every layer that the block uses, M9 included, is blocked over the extent of
# its shapes, so the chip reaches the block only at its pins.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out_file
    exit
}

# Netlist without taps and fill
if {$view eq "netlist"} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out_file
    exit
}

# Timing session of one corner
# A session with both corners loaded gives the fast model the slow corner's
# clock-to-output, so the SS and FF models are each written with only their
# own corner's libraries. The SRAM macros have a typical view only, which
# serves both corners.
set corner [expr {$view eq "sdc" ? "SS" : $view}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [liberty_files $corner] $macro_libs] {
    read_liberty $lib
}
if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Sign-off SPEF, else the placement estimate for trial runs
if {$spef_file ne ""} {
    read_spef $spef_file
    report_parasitic_annotation
    puts "views: $view on $::env(ODB), parasitics $spef_file, constraints $sdc_file"
} else {
    estimate_parasitics -placement
    puts "views: $view on $::env(ODB), placement estimate of parasitics, constraints $sdc_file"
}
set_thread_count $threads

# Constraints as resolved in this session
# The port budgets name the register nearest the mean clock arrival, which
# only a timed session can find, so the hand-off SDC is written from one.
if {$view eq "sdc"} {
    write_sdc -no_timestamp $out_file

    # write_sdc lists the derates of single library cells in an order that
    # changes from one session to the next. They are sorted by cell name,
    # descending, with early before late (the order of release 1.2's view),
    # so that one database always gives the same file.
    set channel [open $out_file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set derates [lsearch -all -inline -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
    set keyed [lmap line $derates {
        regexp {get_lib_cells \{([^\}]*)\}} $line -> cell
        regexp { (-early|-late) } $line -> edge
        list $cell $edge $line
    }]
    set sorted [lmap entry [lsort -index 0 -decreasing [lsort -index 1 -increasing $keyed]] {lindex $entry 2}]
    set first [lsearch -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
    if {$first >= 0} {
        set others [lsearch -all -inline -not -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
        set lines [linsert $others $first {*}$sorted]
    }
    set channel [open $out_file w]
    puts $channel [join $lines \n]
    close $channel
    exit
}

# Liberty model of the corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $out_file

# Supply pins of the model
# write_timing_model lists the supply ports as signal inputs, so each is
# turned into a pg_pin, with its voltage mapped in the header. The area
# attribute gets the closing semicolon that it lacks.
set channel [open $out_file]
set model [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "views: no nom_voltage in $out_file"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    append voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
    set pin_group "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n"
    set pg_group "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : primary_[string tolower $type];\n    }\n"
    if {[regsub $pin_group $model $pg_group model] != 1} {
        error "views: supply pin $name not found once in $out_file"
    }
}
regsub {\n  nom_voltage[^\n]*\n} $model "&$voltage_maps" model
if {[regsub {(\n    area : [0-9.]+) *;? *\n} $model "\\1;\n" model] != 1} {
    error "views: no area attribute in $out_file"
}

# Arc order
# write_timing_model lists a pin's arcs in an order that can change between
# two runs on one database (the two setup arcs of cfg_rst_n swapped places),
# and sign-off's rebuilt check reads that as a difference. Each pin's timing
# groups are therefore sorted by their attributes, then by their values.
set lines {}
set arcs {}
set arc {}
foreach line [split $model \n] {
    if {$arc ne ""} {
        lappend arc $line
        if {$line eq "      \}"} {
            set arc [join $arc \n]
            lappend arcs [list "[regsub -all -line {^\s*values\(.*\n} $arc {}]\n$arc" $arc]
            set arc {}
        }
    } elseif {$line eq "      timing() \{"} {
        set arc [list $line]
    } else {
        foreach pair [lsort -index 0 $arcs] {
            lappend lines [lindex $pair 1]
        }
        set arcs {}
        lappend lines $line
    }
}
set sorted [join $lines \n]
set count [regexp -all {\n      timing\(\) \{\n} $model]
if {$arc ne "" || [llength $arcs] || [regexp -all {\n      timing\(\) \{\n} $sorted] != $count} {
    error "views: the timing groups of $out_file could not be sorted"
}
puts "views: $count timing groups sorted by pin"
set model $sorted
set channel [open $out_file w]
puts -nonewline $channel $model
close $channel
