# Detailed route, fill and checkpoint of an ECO step of the STATUS.SATURATED
# ECO (ECO_OUT holds placed.odb)
source flow/settings.tcl

set end_iteration 30
set out $::env(ECO_OUT)

read_db $out/placed.odb
set_thread_count $threads
set block [ord::get_db_block]

# Pins that an earlier attempt stopped on (DRT-1231): every net of their
# cells is routed again, as in the released post-route ECO
set unrouted 0
foreach pin_name [split [expr {[info exists ::env(ECO_UNROUTE_PINS)] ? $::env(ECO_UNROUTE_PINS) : ""}]] {
    if {$pin_name eq ""} continue
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
        error "route: $pin_name is not a pin of the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}
puts "route: $unrouted more nets unrouted"

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $end_iteration -output_drc $out/violations.rpt -verbose 1

# Fill and supplies
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checkpoint
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
