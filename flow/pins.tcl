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

# Each signal pin where an earlier release's DEF has it, with its layer
# and shape, so that the level is a drop-in for that release
proc place_reference_pins {def} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set channel [open $def]
    set units 0
    set inside 0
    set shapes [dict create]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^PINS } $line]} {
            set inside 1
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
            if {[regexp {USE (POWER|GROUND)} $line]} {
                set name ""
            }
        } elseif {$inside && $name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            dict set shapes $name layer $layer
            dict set shapes $name size [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
            dict set shapes $name offset [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
        } elseif {$inside && $name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
            dict set shapes $name location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        }
    }
    close $channel
    if {!$units || ![dict size $shapes]} {
        error "$def: no units or no signal pins"
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $shapes $name location] || ![dict exists $shapes $name layer]} {
            error "$def: no placed pin $name"
        }
        lassign [dict get $shapes $name location] x y
        lassign [dict get $shapes $name offset] dx dy
        place_pin -pin_name $name -layer [dict get $shapes $name layer] \
            -location [list [expr {$x + $dx}] [expr {$y + $dy}]] -pin_size [dict get $shapes $name size]
        dict unset shapes $name
    }
    if {[dict size $shapes]} {
        error "$def: pins that the design lacks: [dict keys $shapes]"
    }
}

proc place_level_pins {} {
    global pin_groups pin_layer pin_reference pin_reference_required
    if {[info exists pin_reference_required] && $pin_reference_required
        && (![info exists pin_reference] || $pin_reference eq "")} {
        error "the level's pins must follow an earlier release's DEF, and PIN_REFERENCE names none"
    }
    if {[info exists pin_reference] && $pin_reference ne ""} {
        place_reference_pins $pin_reference
        return
    }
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
