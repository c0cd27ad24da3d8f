# Four-state simulation of the RTL or a netlist: no control output unknown after each reset alone
# (RESET_X_RTL=rtl openroad -exit checks/reset_x.tcl, or RESET_X_NETLIST=build/flow/eco/fansipan_vaa.v)

source [file dirname [info script]]/common.tcl
source flow/settings.tcl

set kit_models [lsort [glob $platform_dir/verilog/stdcell/asap7sc7p5t_*.v]]
set macro_models [lsort [glob -nocomplain rtl/models/*.v]]

if {[info exists ::env(RESET_X_NETLIST)] && $::env(RESET_X_NETLIST) ne ""} {
    set netlist [input_path RESET_X_NETLIST ""]
    set work build/checks/reset_x_netlist
    file mkdir $work
    puts "reset X check of $netlist"

    # Simulated copy of the netlist
    # Taps, fill and decaps have no function and no connections, so they are
    # dropped. The kit models only the RVT cells, and the LVT and SLVT cells
    # of the same name have the same functions.
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set physical [regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n} $text {} text]
    regsub -all -line {^(\s*\w+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3} text
    set simulated $work/[file rootname [file tail $netlist]]_rvt.v
    set channel [open $simulated w]
    puts -nonewline $channel $text
    close $channel

    # Every master in use needs a model
    set masters {}
    foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $text] {
        if {$master ne "module"} {
            dict incr masters $master
        }
    }
    unset text
    set modelled {}
    foreach file [concat $kit_models $macro_models] {
        set channel [open $file]
        foreach {match module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
            dict set modelled $module 1
        }
        close $channel
    }
    set missing [lmap master [dict keys $masters] {expr {[dict exists $modelled $master] ? [continue] : $master}}]
    judge [expr {[dict size $masters] > 0 && [llength $missing] == 0}] "cell models" \
        [format "%d instances of %d masters, %d masters without a model%s, %d physical-only cells dropped" \
            [tcl::mathop::+ 0 {*}[dict values $masters]] [dict size $masters] [llength $missing] \
            [expr {[llength $missing] ? " ([join [lrange $missing 0 7] {, }])" : ""}] $physical]
    set sources [list $simulated]
    set models [concat $kit_models $macro_models]
} else {
    set rtl_dir [input_path RESET_X_RTL rtl]
    set work build/checks/reset_x
    file mkdir $work
    puts "reset X check of $rtl_dir"

    # Sources: the package first, the macro models and the clock gate's kit model
    set package $rtl_dir/vaa_pkg.sv
    set sources [concat [list $package] [lsearch -all -inline -not -exact [lsort [glob $rtl_dir/*.sv]] $package]]
    set models [concat [lsort [glob -nocomplain $rtl_dir/models/*.v]] [glob $platform_dir/verilog/stdcell/asap7sc7p5t_SEQ_*.v]]
}

set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -o $work/reset_x.vvp -s reset_x_tb checks/reset_x.sv {*}$sources {*}$models \
        >& $compile_log}]} {
    judge 0 "compilation" "iverilog failed, log in $compile_log"
    finish reset_x
}

# Power-up, then each reset alone, in both orders
set time_limit_s 600
foreach order {core_first cfg_first} {
    set log $work/$order.log
    set status [catch {exec timeout $time_limit_s vvp -n $work/reset_x.vvp +order=$order >& $log}]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set checked 0
    set printed -1
    foreach line $lines {
        regexp {^RESET done checks (\d+)} $line -> printed
        if {[regexp {^START (\S+) (\S+)} $line -> signal value]} {
            figure "$order before reset $signal" $value
        }
        if {![regexp {^CHECK (\S+) (\S+) samples (\d+) unknown (\d+) last (\S+)} $line -> phase signal samples unknown value]} continue
        incr checked
        judge [expr {$samples > 0 && $unknown == 0}] "$order $phase $signal" \
            "last $value, $unknown of $samples samples unknown"
    }
    if {$status || $checked == 0 || $checked != $printed} {
        judge 0 "run $order" "$checked of [expr {max($printed, 0)}] outputs checked, exit status $status, log in $log"
    }
}

finish reset_x
