# ==========================================================================
# eco2.tcl : patched logic put on a routed top
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries $repair_corners
read_db $::env(ECO_START)
set clock_tree_built 1
read_top_modes $repair_corners
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

source [file join $build eco2_changes.tcl]

set block  [ord::get_db_block]
set scenes [concat $repair_corners [lmap name $repair_corners {string cat shift_ $name}]]

# --------------------------------------------------------------------------
# State of the start layout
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
        dict set pins [$net getName] [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] \
                                                    [lmap bterm [$net getBTerms] {$bterm getName}]]]
    }
    return $pins
}

remove_fillers
set start_cells [cell_state]
set start_pins  [net_pins]

global_route -start_incremental

# --------------------------------------------------------------------------
# Logic from the patched netlist
# --------------------------------------------------------------------------

# Names with bus bits are escaped in the layout, as the netlist reader left
# them
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [layout_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco2: no cell $name"
    }
    return $inst
}

proc reference_net {kind value} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $value]
            }
            return $net
        }
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [$block findNet [layout_name $value]]
            }
            if {$net eq "NULL"} {
                error "eco2: no net $value"
            }
            return $net
        }
    }
    error "eco2: unknown reference $kind"
}

# Drivers of nets that the patched logic drives anew lose their outputs
set dead {}
foreach entry $eco_disconnects {
    lassign $entry name pin
    set inst [find_inst $name]
    [$inst findITerm $pin] disconnect
    lappend dead $inst
}

set added {}
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco2: no cell $master_name"
    }
    odb::dbInst_create $block $master $name
    lappend added $name
}

set old_inputs {}
set edits {}
foreach entry $eco_connections {
    lassign $entry name pin kind value
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $name has no pin $pin"
    }
    set old ""
    if {[$iterm getNet] ne "NULL"} {
        set old [[$iterm getNet] getName]
        lappend old_inputs [$iterm getNet]
        $iterm disconnect
    }
    set net [reference_net $kind $value]
    $iterm connect $net
    if {$name ni $added} {
        lappend edits "$name/$pin: $old -> [$net getName]"
    }
}

# Old logic goes only where nothing reads it any more
proc combinational {inst} {
    set master [[$inst getMaster] getName]
    expr {![regexp {^(SDFH|DFF|ICG|TAP|FILL|DECAP|ldpc_part|fakeram)} $master] && [[$inst getMaster] getType] eq "CORE"}
}

set removed {}
foreach inst $dead {
    if {![combinational $inst]} {
        error "eco2: [$inst getName] is not a gate and cannot be removed"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_inputs [$iterm getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}

set nets [lsort -unique [lmap net $old_inputs {$net getName}]]
while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || ![combinational $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco2: [llength $added] cells added, [llength $removed] removed, [llength $edits] pins of old cells moved"

# --------------------------------------------------------------------------
# Placement beside the cells that the new ones share nets with
# --------------------------------------------------------------------------

# Nets of more than 24 pins (resets, enables, clocks) give no pull, and
# the mean is taken again over several passes while new neighbours settle
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set positions {}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach name $added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set key [$neighbour getName]
                if {[dict exists $positions $key]} {
                    lassign [dict get $positions $key] x y
                } elseif {$key ni $added && [$neighbour isPlaced]} {
                    lassign [cell_center $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set positions $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
foreach name $added {
    if {![dict exists $positions $name]} {
        error "eco2: no placed neighbour leads to $name"
    }
    lassign [dict get $positions $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Legalization with the start layout's cells locked
# --------------------------------------------------------------------------

proc restore_start {start_cells} {
    set restored {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} {
            continue
        }
        lassign [dict get $start_cells $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend restored $name
        }
    }
    puts "eco2: [llength $restored] cells of the start layout put back: $restored"
}

proc legalize {start_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Nets whose pins changed, and every net on a new or changed cell
proc changed_nets {start_pins start_cells} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] &&
            [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    lsort [dict keys $nets]
}

legalize $start_cells
destroy_wires [changed_nets $start_pins $start_cells]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_summary 5_eco2_placed $scenes
write_db [file join $build 5_1_eco2_placed.odb]

# --------------------------------------------------------------------------
# Repair of the new logic on global routes
# --------------------------------------------------------------------------

# Only new cells may be sized, and only nets that reach a new cell
# buffered
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $added]
set touched {}
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
unset_dont_touch [get_nets [dict keys $touched]]

# Each repair runs only on a miss. Hold repair pads ends that already meet
# hold whenever it runs (RSZ-9495), which put a buffer on a scan link of
# the start layout in the first trial.
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                         [sta::max_fanout_violation_count]}]
set setup_misses 0
set hold_misses 0
foreach scene $scenes {
    if {[worst_slack -max -scene $scene] < 0} {
        incr setup_misses
    }
    if {[worst_slack -min -scene $scene] < 0} {
        incr hold_misses
    }
}
puts "eco2: scenes missing setup $setup_misses, hold $hold_misses; design rule violators $design_misses"

global_route -start_incremental
if {$design_misses} {
    repair_design
}
if {$setup_misses} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp
}
if {$hold_misses} {
    repair_timing -hold -hold_margin 0 -hold_beyond $hold_margin -skip_cell_moves -max_buffer_percent $hold_buffer_percent
}
restore_start $start_cells

# The holds are cleared before legalization, so that global_connect later
# reaches the supply pins of the new cells and of the filler
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
legalize $start_cells
destroy_wires [changed_nets $start_pins $start_cells]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_summary 5_eco2_repaired $scenes
write_db [file join $build 5_2_eco2_repaired.odb]

# --------------------------------------------------------------------------
# Detailed route of the changed nets, and filler
# --------------------------------------------------------------------------

# A pin without an access point (DRT-1231) can stop the route on a net that
# the edit did not touch; that net's wires are destroyed and the route runs
# once more
proc route_eco {} {
    global build min_route_layer max_route_layer
    set block [ord::get_db_block]
    set route {detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
                   -output_drc [file join $build reports 5_eco2_route.drc.rpt] -verbose 1}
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
        error "eco2: DRT-1231 names no pin of the design: $message"
    }
    puts "eco2: routing again after destroying the wires of [join $stuck {, }]"
    destroy_wires $stuck
    eval $route
    return $stuck
}

set rerouted [changed_nets $start_pins $start_cells]
set rerouted [lsort -unique [concat $rerouted [route_eco]]]

filler_placement $filler_cells
global_connect
check_placement
write_db [file join $build 5_route.odb]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set inserted {}
set resized {}
set moved {}
dict for {name state} [cell_state] {
    if {[regexp {^FILL} [lindex $state 0]]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        lappend inserted "$name [lindex $state 0]"
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
        lappend resized "$name [lindex [dict get $start_cells $name] 0] -> [lindex $state 0]"
    } elseif {[lrange [dict get $start_cells $name] 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco2: cells of the start layout moved: [lrange $moved 0 9]"
}

set report [open [file join $build reports 5_eco2.rpt] w]
puts $report [format "inserted %d, resized %d, moved %d, removed %d cells; %d nets routed anew\n" \
    [llength $inserted] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
puts $report "pins of old cells on other nets"
foreach line $edits {
    puts $report "  $line"
}
puts $report "\ncells"
foreach line [lsort $inserted] {
    puts $report "  inserted  $line"
}
foreach line [lsort $resized] {
    puts $report "  resized   $line"
}
foreach name [lsort $removed] {
    puts $report "  removed   $name"
}
puts $report "\nnets routed anew"
foreach name $rerouted {
    puts $report "  $name"
}
close $report
puts "eco2: [llength $inserted] cells inserted, [llength $removed] removed, [llength $rerouted] nets routed anew"
