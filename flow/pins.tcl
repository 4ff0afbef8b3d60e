# ==========================================================================
# pins.tcl : signal pins on the north edge, grouped by interface
# ==========================================================================

proc place_level_pins {} {
    global pin_groups pin_layer
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]

    set placed {}
    foreach {group span patterns} $pin_groups {
        set names {}
        foreach pattern $patterns {
            foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
                if {$name ni $placed && $name ni $names} {
                    lappend names $name
                }
            }
        }
        lassign $span from to
        set_io_pin_constraint -region "top:[expr {$from * $width}]-[expr {$to * $width}]" \
            -pin_names $names -group -order
        lappend placed {*}$names
    }

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getName] ni $placed} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "ports in no pin group: $missing"
    }

    place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude bottom:*
}
