# ==========================================================================
# eco.tcl : routed layout checked, and repaired only where it fails
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

if {$level eq "ldpc_top"} {
    read_corner_libraries $repair_corners
} else {
    read_libraries $repair_corners
}
set route_db [file join $build 5_route.odb]
set eco_db   [file join $build 5_eco.odb]
read_db $route_db
set clock_tree_built 1
if {[info exists port_reference_corner]} {
    read_sdc_at_references $sdc_func [file join $build reports 5_route.reference]
} else {
    read_sdc $sdc_func
}
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

# A miss is negative slack at either repair corner, read in this session
# with both corners loaded, as the repairs see it. A generated clock would
# take one corner's latency into the other here, so the stage refuses one.
# Both levels clock from ports only, and a session with one corner loaded
# read the same slacks within 1.4 ps on runs E1 and E2.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        error "eco: generated clock [get_name $clock] mixes corners in one session"
    }
}

# --------------------------------------------------------------------------
# Measurement on extracted wires
# --------------------------------------------------------------------------

proc count_ends {path_delay corner} {
    set count 0
    foreach end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $end slack] < 0} {
            incr count
        }
    }
    return $count
}

proc drc_count {file} {
    drt::check_drc -output_file $file
    if {![file exists $file]} {
        error "eco: the DRC check wrote no $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "eco: no violation read from the lines of $file"
    }
    return $count
}

proc measure {tag} {
    global build platform repair_corners
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    set spef [file join $build 5_eco_$tag.spef]
    write_spef $spef
    foreach corner $repair_corners {
        read_spef -corner $corner $spef
    }
    file delete $spef

    set figures {}
    foreach corner $repair_corners {
        dict set figures "setup worst, $corner (ps)" [format %.1f [worst_slack -max -scene $corner]]
        dict set figures "setup ends missed, $corner" [count_ends max $corner]
        dict set figures "hold worst, $corner (ps)" [format %.1f [worst_slack -min -scene $corner]]
        dict set figures "hold ends missed, $corner" [count_ends min $corner]
    }
    dict set figures "max slew violators" [sta::max_slew_violation_count]
    dict set figures "max capacitance violators" [sta::max_capacitance_violation_count]
    dict set figures "max fanout violators" [sta::max_fanout_violation_count]
    set antennas [check_antennas -report_file [file join $build reports 5_eco_$tag.antenna.rpt]]
    if {![string is integer -strict $antennas]} {
        error "eco: check_antennas gave no count"
    }
    dict set figures "antenna violations" $antennas
    dict set figures "router DRC violations" [drc_count [file join $build reports 5_eco_$tag.drc.rpt]]
    return $figures
}

proc misses {figures} {
    set total 0
    dict for {name value} $figures {
        if {![string match "*worst*" $name]} {
            incr total $value
        }
    }
    return $total
}

proc figure_table {columns} {
    set names [dict keys [lindex $columns 1]]
    set lines [list [format "%-30s" figure]]
    foreach {title figures} $columns {
        lset lines 0 "[lindex $lines 0] [format %10s $title]"
    }
    foreach name $names {
        set line [format "%-30s" $name]
        foreach {title figures} $columns {
            append line " " [format %10s [dict get $figures $name]]
        }
        lappend lines $line
    }
    join $lines \n
}

set before [measure before]

# --------------------------------------------------------------------------
# Nothing to fix: the routed database goes on as it is
# --------------------------------------------------------------------------

# The file is copied, because a database written again differs in its
# bytes from the one read
if {[misses $before] == 0} {
    file copy -force $route_db $eco_db
    set report [open [file join $build reports 5_eco.rpt] w]
    puts $report "result: nothing to fix, 5_eco.odb is a copy of 5_route.odb\n"
    puts $report [figure_table [list before $before]]
    close $report
    puts "eco: nothing to fix"
    exit 0
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return $pins
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A pin that the router finds no access to (DRT-1231) can stop the route on
# a net that the repair did not touch. That net's wires are destroyed as
# well and the route is run once more.
proc route_eco {} {
    global build min_route_layer max_route_layer
    set block [ord::get_db_block]
    set route {detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
                   -output_drc [file join $build reports 5_eco_route.drc.rpt] -verbose 1}
    if {![catch $route message]} {
        return {}
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {\S+/\S+} $message] {
        set iterm [$block findITerm [string trim $word {.,;:'"}]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend stuck [[$iterm getNet] getName]
        }
    }
    set stuck [lsort -unique $stuck]
    if {![llength $stuck]} {
        error "eco: DRT-1231 names no pin of the design: $message"
    }
    puts "eco: routing again after destroying the wires of [join $stuck {, }]"
    destroy_wires $stuck
    eval $route
    return $stuck
}

# One round: repairs of what the figures show missed, the new and resized
# cells legalized, their nets routed anew, filler put back
proc repair_round {figures} {
    global repair_corners hold_margin hold_buffer_percent filler_cells
    set block [ord::get_db_block]

    remove_fillers
    set cells_before [cell_state]
    set pins_before  [net_pins]

    global_route -start_incremental

    set design_misses 0
    foreach name {"max slew violators" "max capacitance violators" "max fanout violators"} {
        incr design_misses [dict get $figures $name]
    }
    if {$design_misses} {
        repair_design
    }

    set setup_misses 0
    set hold_misses 0
    foreach corner $repair_corners {
        incr setup_misses [dict get $figures "setup ends missed, $corner"]
        incr hold_misses  [dict get $figures "hold ends missed, $corner"]
    }
    if {$setup_misses} {
        repair_timing -setup -setup_margin 0 -skip_cell_moves
    }

    # Only the ends that miss get buffers, each aimed at the flow's hold
    # margin. With that margin as the target, every end under it was padded
    # (6,832 buffers in a trial on the input of run E3).
    if {$hold_misses} {
        repair_timing -hold -hold_margin 0 -hold_beyond $hold_margin -skip_cell_moves \
            -max_buffer_percent $hold_buffer_percent
    }

    # Cells that the repair left alone are locked while the new and resized
    # ones are legalized; the taps are locked already and stay so
    set inserted {}
    set resized {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            lappend inserted $name
        } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {[lrange [dict get $cells_before $name] 1 end] eq [list {*}[$inst getLocation] [$inst getOrient]] &&
                  [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set removed {}
    foreach name [dict keys $cells_before] {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }

    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set cells_after [cell_state]
    set moved {}
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} {
            lappend moved $name
        }
    }
    foreach inst $held {
        if {[$inst getName] in $moved} {
            error "eco: held cell [$inst getName] moved"
        }
    }

    # Every net on a new, resized or moved cell, and every net whose pins
    # changed, loses its wires and is routed anew
    set rerouted {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set rerouted $name 1
        }
    }
    foreach name [concat $inserted $resized $moved] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] 1
            }
        }
    }
    set rerouted [lsort [dict keys $rerouted]]
    destroy_wires $rerouted

    global_route -end_incremental
    set rerouted [lsort -unique [concat $rerouted [route_eco]]]

    filler_placement $filler_cells
    global_connect
    check_placement

    set dbu [$block getDbUnitsPerMicron]
    set changes {}
    foreach name [lsort $inserted] {
        lappend changes "inserted  $name [lindex [dict get $cells_after $name] 0]"
    }
    foreach name [lsort $resized] {
        lappend changes "resized   $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
    }
    foreach name [lsort $moved] {
        lassign [dict get $cells_before $name] master x0 y0
        lassign [dict get $cells_after $name] master x1 y1
        lappend changes [format "moved     %s %.3f um" $name [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
    }
    foreach name [lsort $removed] {
        lappend changes "removed   $name"
    }
    foreach name $rerouted {
        lappend changes "rerouted  $name"
    }
    set summary [format "inserted %d, resized %d, moved %d, removed %d cells; %d nets routed anew" \
        [llength $inserted] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
    list $summary $changes
}

# Rounds go on while something misses, at most three; a second round takes
# the few ends that hold repair leaves (RSZ-0064) and the slew that its
# buffers can cause
set columns [list before $before]
set figures $before
set rounds {}
for {set round 1} {$round <= 3 && [misses $figures]} {incr round} {
    lappend rounds $round [repair_round $figures]
    set figures [measure round$round]
    lappend columns "round $round" $figures
}

write_db $eco_db

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open [file join $build reports 5_eco.rpt] w]
puts $report [format "result: %s\n" [expr {[misses $figures] ? "violations left" : "repaired"}]]
puts $report [figure_table $columns]
foreach {round result} $rounds {
    puts $report "\nround $round: [lindex $result 0]"
}
foreach {round result} $rounds {
    puts $report "\nround $round"
    foreach line [lindex $result 1] {
        puts $report "  $line"
    }
}
close $report

# A layout that still misses stops the flow here, with its report written
if {[misses $figures]} {
    error "eco: [misses $figures] violations left after $round rounds, see reports/5_eco.rpt"
}
puts "eco: repaired"
