# ==========================================================================
# pins.tcl : signal pins on the north edge, grouped by interface
# ==========================================================================

# Pins of one interface in the order of the pin-order table
proc pins_in_order {interface} {
    global pin_order_file
    set table [open $pin_order_file]
    gets $table
    set names {}
    while {[gets $table line] >= 0} {
        lassign [split $line ,] pin group
        if {$group eq $interface} {
            lappend names $pin
        }
    }
    close $table
    if {![llength $names]} {
        error "$pin_order_file: no pins of $interface"
    }
    return $names
}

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
            if {[string match csv:* $pattern]} {
                lappend names {*}[pins_in_order [string range $pattern 4 end]]
                continue
            }
            foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
                if {$name ni $placed && $name ni $names} {
                    lappend names $name
                }
            }
        }
        lappend placed {*}$names
        if {$span eq "free"} {
            continue
        }
        lassign $span from to
        set_io_pin_constraint -region "top:[expr {$from * $width}]-[expr {$to * $width}]" \
            -pin_names $names -group -order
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
