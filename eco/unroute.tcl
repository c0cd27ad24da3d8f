# Wires of the nets that an ECO step changed, destroyed so that the router
# builds them again
#
# start_cells maps each cell name before the step to {master location}.
# Every net of a new, resized or moved cell is unrouted, and so is every net
# in extra_nets (nets that lost a pin). As in the released post-route ECO
# (flow/eco.tcl), the short signal nets of cells beside a changed one are
# unrouted too, and so are nets whose wiring ends on a pin at a GCell line
# away from its access point (flow/boundary_pins.tcl), because the router
# stops on both with DRT-1231.
source flow/boundary_pins.tcl

proc unroute_changed {block start_cells extra_nets} {
    set neighbour_max_pins 4
    set changed_nets [dict create]
    set changed_boxes {}
    set changed_cells 0

    foreach net $extra_nets {
        dict set changed_nets [$net getName] $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            lassign [dict get $start_cells $name] master location
            if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} continue
        }
        incr changed_cells
        unroute_nets_of $inst 0 changed_nets
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set neighbours 0
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach changed $changed_boxes {
            lassign $changed x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 - $row_height && [$box yMin] <= $y1 + $row_height} {
                unroute_nets_of $inst $neighbour_max_pins changed_nets
                incr neighbours
                break
            }
        }
    }

    set boundary_nets [boundary_pin_nets $block changed_nets]
    foreach pair $boundary_nets {
        lassign $pair net pin
        dict set changed_nets [$net getName] $net
    }
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "unroute: $changed_cells cells changed, $neighbours cells beside them or among them, [llength $boundary_nets] nets ending on a pin at a GCell line, [dict size $changed_nets] nets unrouted"
    return [dict size $changed_nets]
}

proc unroute_nets_of {inst max_pins nets_name} {
    upvar $nets_name changed_nets
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$max_pins > 0 && ([$net getSigType] eq "CLOCK"
                || [llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins)} continue
        dict set changed_nets [$net getName] $net
    }
}
