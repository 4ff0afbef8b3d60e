# ==========================================================================
# eco1.tcl : iteration-sum register added to the routed top
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

read_corner_libraries $repair_corners
read_db $::env(ECO_START)
set clock_tree_built 1
read_top_modes $repair_corners
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

source [file join $build eco1_cones.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set scenes [concat $repair_corners [lmap name $repair_corners {string cat shift_ $name}]]
set eco_report [file join $build reports 5_eco.rpt]

# --------------------------------------------------------------------------
# State of the release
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
set release_cells [cell_state]
set release_pins  [net_pins]

global_route -start_incremental

# --------------------------------------------------------------------------
# Logic from the patched netlist
# --------------------------------------------------------------------------

# Registers of the release by their RTL name. Bus bits are escaped in the
# layout's names, as the netlist reader left them.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst
    }
}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco1: no cell $name"
    }
    return $master
}

# An input port's net as the logic sees it, behind the port's buffer
proc port_logic_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco1: no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc reference_net {kind value} {
    global registers block
    switch $kind {
        new      { return [new_net $value] }
        port     { return [port_logic_net $value] }
        register {
            if {![dict exists $registers $value]} {
                error "eco1: register $value is not in the release"
            }
            return [scan_output_net $block [dict get $registers $value]]
        }
        pin {
            set iterm [$block findITerm [layout_name $value]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco1: no net on pin $value"
            }
            return [$iterm getNet]
        }
    }
    error "eco1: unknown reference $kind"
}

set added {}
foreach entry $eco_new_registers {
    lassign $entry name master clock_kind clock_source output
    set name [layout_name $name]
    set inst [odb::dbInst_create $block [master_of $master] $name]
    [$inst findITerm QN] connect [new_net $output]
    dict set added $name [list $clock_kind $clock_source]
}
foreach entry $eco_cells {
    lassign $entry name master
    odb::dbInst_create $block [master_of $master] $name
    dict set added $name {}
}

# The changed registers lose their old input nets, whose logic is swept
# once nothing reads it
set old_inputs {}
foreach entry $eco_connections {
    lassign $entry name pin kind value
    if {[dict exists $registers $name]} {
        set inst [dict get $registers $name]
    } else {
        set inst [$block findInst [layout_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco1: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: $name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend old_inputs [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [reference_net $kind $value]
}

proc combinational {inst} {
    set master [[$inst getMaster] getName]
    expr {![regexp {^(SDFH|DFF|ICG|TAP|FILL|DECAP|ldpc_part|fakeram)} $master] && [[$inst getMaster] getType] eq "CORE"}
}

set removed {}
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
puts "eco1: [dict size $added] cells added, [llength $removed] removed"

# --------------------------------------------------------------------------
# Placement near the logic that the new cells join
# --------------------------------------------------------------------------

# Each new cell starts at the mean of the cells it shares a net with,
# ignoring nets of more than 24 pins (resets, enables and clocks), and the
# start is refined over several passes as neighbours find their places
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set positions {}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach name [dict keys $added] {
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
                } elseif {![dict exists $added $key] && [$neighbour isPlaced]} {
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
foreach name [dict keys $added] {
    if {![dict exists $positions $name]} {
        error "eco1: no placed neighbour leads to $name"
    }
    lassign [dict get $positions $name] x y
    set inst [$block findInst $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Clock sinks on the existing leaves
# --------------------------------------------------------------------------

# The leaves of a clock gate: nets behind its tree buffers that drive
# registers, with the number of registers on each
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^SDFH} $master]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# A leaf takes at most this many registers for each unit of its buffer's
# drive strength
set sinks_per_drive 4.5
proc leaf_room {net} {
    global sinks_per_drive
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {x([0-9]+)} $master -> drive]} {
        error "eco1: no drive strength in $master"
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    expr {int($drive * $sinks_per_drive) - $flops}
}

set new_sinks {}
dict for {name clock} $added {
    if {![llength $clock]} {
        continue
    }
    lassign $clock kind source
    set inst [$block findInst $name]
    if {$kind eq "gate"} {
        set root [[[$block findInst $source] findITerm GCLK] getNet]
    } else {
        set root [[$block findBTerm $source] getNet]
    }
    lassign [cell_center $inst] x y
    set best ""
    foreach leaf [clock_leaves $root] {
        if {[leaf_room $leaf] <= 0} {
            continue
        }
        lassign [cell_center [[$leaf getFirstOutput] getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no leaf of $source has room for $name"
    }
    [$inst findITerm CLK] connect $best
    lappend new_sinks [list $name [$best getName]]
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Scan enable from the nearest register of the release
set release_flops [lmap inst [dict values $registers] {list $inst {*}[cell_center $inst]}]
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {[$inst findITerm SE] eq "NULL"} {
        continue
    }
    lassign [cell_center $inst] x y
    set best ""
    foreach entry $release_flops {
        lassign $entry flop fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# The new registers of each clock form one segment, ordered by location,
# that goes into the chain link nearest its first register
set row_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set segments {}
dict for {name clock} $added {
    if {[llength $clock]} {
        set inst [$block findInst $name]
        dict lappend segments [scan_clock_of $inst] $inst
    }
}
set chain_report {}
foreach {clock inputs outputs} $scan_chains {
    if {![dict exists $segments $clock]} {
        continue
    }
    set segment [scan_column_order [dict get $segments $clock] $row_height]
    lassign [cell_center [lindex $segment 0]] x y
    set best ""
    foreach input $inputs {
        foreach flop [lrange [scan_chain_flops $block $input] 1 end] {
            lassign [cell_center $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_input $input
                set best_distance $distance
            }
        }
    }
    set si [$best findITerm SI]
    set previous [$si getNet]
    $si disconnect
    foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $block $inst]
    }
    $si connect $previous
    lappend chain_report [list $best_input [llength $segment] [$best getName]]
}
foreach {clock inputs outputs} $scan_chains {
    foreach input $inputs {
        lappend chain_lengths $input [llength [scan_chain_flops $block $input]]
    }
}
dict for {clock segment} $segments {
    if {[lsearch -exact $scan_chains $clock] < 0} {
        error "eco1: new registers on $clock have no chain"
    }
}

# --------------------------------------------------------------------------
# Legalization with the release's cells locked
# --------------------------------------------------------------------------

# The design repair may move a driver of the release that it did not
# change; such a cell is put back where it was
proc restore_release {release_cells} {
    set restored {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $release_cells $name]} {
            continue
        }
        lassign [dict get $release_cells $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend restored $name
        }
    }
    puts "eco1: [llength $restored] cells of the release put back: $restored"
    return $restored
}

proc legalize {release_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $release_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

legalize $release_cells

# --------------------------------------------------------------------------
# Timing repair of the new logic on global routes
# --------------------------------------------------------------------------

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc changed_nets {release_pins release_cells} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $release_pins $name] || [dict get $release_pins $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $release_cells $name] &&
            [dict get $release_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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

destroy_wires [changed_nets $release_pins $release_cells]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_summary 5_eco_placed $scenes

# Only new cells may be sized or added by the repairs, and only nets that
# reach a new cell buffered
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [dict keys $added]]
set touched {}
foreach name [dict keys $added] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
unset_dont_touch [get_nets [dict keys $touched]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin 0 -hold_beyond $hold_margin -skip_cell_moves -max_buffer_percent $hold_buffer_percent
restore_release $release_cells
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
legalize $release_cells
destroy_wires [changed_nets $release_pins $release_cells]
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_summary 5_eco_repaired $scenes

# --------------------------------------------------------------------------
# Detailed route of the changed nets, and filler
# --------------------------------------------------------------------------

# A pin without an access point (DRT-1231) can stop the route on a net that
# the ECO did not touch; that net's wires are destroyed and the route runs
# once more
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
        error "eco1: DRT-1231 names no pin of the design: $message"
    }
    puts "eco1: routing again after destroying the wires of [join $stuck {, }]"
    destroy_wires $stuck
    eval $route
    return $stuck
}

set rerouted [changed_nets $release_pins $release_cells]
set rerouted [lsort -unique [concat $rerouted [route_eco]]]

filler_placement $filler_cells
global_connect
check_placement
write_db [file join $build 5_eco.odb]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set after [cell_state]
set inserted {}
set resized {}
set moved {}
dict for {name state} $after {
    if {[regexp {^FILL} [lindex $state 0]]} {
        continue
    }
    if {![dict exists $release_cells $name]} {
        lappend inserted "$name [lindex $state 0]"
    } elseif {[lindex [dict get $release_cells $name] 0] ne [lindex $state 0]} {
        lappend resized "$name [lindex [dict get $release_cells $name] 0] -> [lindex $state 0]"
    } elseif {[lrange [dict get $release_cells $name] 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco1: cells of the release moved: [lrange $moved 0 9]"
}

set report [open $eco_report w]
puts $report [format "inserted %d, resized %d, moved %d, removed %d cells; %d nets routed anew\n" \
    [llength $inserted] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
puts $report "scan segments (chain input, registers, inserted before)"
foreach entry $chain_report {
    puts $report "  $entry"
}
puts $report "chain lengths"
foreach {input length} $chain_lengths {
    puts $report "  $input $length"
}
puts $report "\nnew clock sinks (register, leaf net)"
foreach entry $new_sinks {
    puts $report "  $entry"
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
puts "eco1: [llength $inserted] cells inserted, [llength $removed] removed, [llength $rerouted] nets routed anew"
