# ==========================================================================
# check_floorplan.tcl : partition floorplan and scan against the plan
# ==========================================================================

# FLOORPLAN_DESIGN names the placed .odb or .def, FLOORPLAN_SETTINGS the
# flow's layout settings. A DEF is read over FLOORPLAN_LEFS, by default the
# kit's views.

# --------------------------------------------------------------------------
# Plan targets
# --------------------------------------------------------------------------

set target_util_pct   50.0
set least_util_pct    40.0
set macro_master      fakeram7_64x28
set macro_count       13
set llr_buffers       3
set route_bottom      M1
set route_top         M6
set scan_chains       6
set scan_chain_flops  2000
set scan_enable_port  scan_en
set withdrawn_pattern {64x256}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set passed 0
set failed 0

proc result {ok name text} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-14s %s" $name $text]
    } else {
        incr ::failed
        puts [format "FAIL  %-14s %s" $name $text]
    }
}

proc finish {} {
    puts "floorplan: $::passed passed, $::failed failed"
    if {$::failed > 0 || $::passed == 0} {
        exit 1
    }
    exit 0
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A few of the items, in parentheses
proc first {items {count 5}} {
    if {[llength $items] == 0} {
        return ""
    }
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    return " ([join $shown {, }])"
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set design [setting FLOORPLAN_DESIGN]
if {$design eq "" || ![file isfile $design]} {
    result 0 design "no placed design at '$design' (set FLOORPLAN_DESIGN)"
    finish
}

set kit_lef $::env(FLOW_HOME)/platforms/asap7/lef
set default_lefs [list \
    $kit_lef/asap7_tech_1x_201209.lef \
    $kit_lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit_lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit_lef/$macro_master.lef]

if {[catch {
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        foreach lef [setting FLOORPLAN_LEFS $default_lefs] {
            read_lef $lef
        }
        read_def $design
    }
} message]} {
    result 0 design "cannot read $design: $message"
    finish
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    result 0 design "$design holds no block"
    finish
}
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDefUnits])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
result 1 design "[$block getName] from $design, die [format %.2f [expr {[$die dx] / $dbu}]] x [format %.2f [expr {[$die dy] / $dbu}]] um"

proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}

# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

# Read in an interpreter of their own, so that no name here is overwritten
set settings_file [setting FLOORPLAN_SETTINGS flow/ldpc_part.cfg.tcl]
interp create settings
if {[catch {settings eval [list source $settings_file]} message]} {
    result 0 settings "cannot read $settings_file: $message"
    finish
}

proc flow_setting {name} {
    if {[settings eval [list info exists $name]]} {
        return [settings eval [list set $name]]
    }
    result 0 settings "$::settings_file sets no $name"
    return ""
}

set halo       [flow_setting macro_halo]
set flow_min   [flow_setting min_route_layer]
set flow_max   [flow_setting max_route_layer]
set flow_chain [flow_setting scan_max_length]
set flow_scan  [flow_setting scan_chains]
set flow_scan_enable [flow_setting scan_enable]

# Instances by kind
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Cells, taps and macros over the core, as the sign-off counts it. The
# plan's 50% holds after the clock tree and repair, so the placed design
# must not exceed it, and a figure far below it means an oversized outline.
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    result 0 utilization "the core has no area"
} else {
    set util [expr {100.0 * $used / $core_area}]
    result [expr {$util <= $target_util_pct && $util >= $least_util_pct}] utilization \
        [format "%.1f%% of a %.0f um2 core (plan %.0f%%, placed %.0f to %.0f%%)" \
            $util [expr {$core_area / $dbu / $dbu}] $target_util_pct $least_util_pct $target_util_pct]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set names {}
foreach inst $macros {
    lappend names [[$inst getMaster] getName]
}
set wrong [lsearch -all -inline -not -exact $names $macro_master]
result [expr {[llength $macros] == $macro_count && [llength $wrong] == 0}] macros \
    "[llength $macros] macros, [llength $wrong] of another kind[first [lsort -unique $wrong]]; plan $macro_count $macro_master"

# West edge, one column, pins facing east. A gap narrower than the
# keep-out could hold no cell, so it still counts as the edge.
set edge_slack [expr {[string is double -strict [lindex $halo 0]] ? round([lindex $halo 0] * $dbu) : 0}]
set column {}
set off_edge {}
set facing {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend column [$box xMin]
    if {[$box xMin] - [$core xMin] > $edge_slack} {
        lappend off_edge "[$inst getName] at x [um [expr {[$box xMin] - [$core xMin]}]] um"
    }
    set signal_pins 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        incr signal_pins
        set pin [$iterm getBBox]
        if {[$pin xMax] != [$box xMax]} {
            lappend facing "[$inst getName] ([$inst getOrient])"
            break
        }
    }
    if {$signal_pins == 0} {
        lappend facing "[$inst getName] (no signal pins)"
    }
}
set column [lsort -unique -integer $column]
result [expr {[llength $macros] > 0 && [llength $off_edge] == 0 && [llength $column] == 1}] macro_edge \
    "[llength $off_edge] macros away from the core's west edge[first $off_edge], [llength $column] columns"
result [expr {[llength $macros] > 0 && [llength $facing] == 0}] macro_pins \
    "[llength $facing] macros whose pins do not face east[first $facing]"

# LLR buffers at the north end, store below
set column_order {}
foreach inst $macros {
    lappend column_order [list [$inst getName] [[$inst getBBox] yMax]]
}
set column_order [lmap entry [lsort -integer -decreasing -index 1 $column_order] {lindex $entry 0}]
set north [lrange $column_order 0 [expr {$llr_buffers - 1}]]
set south [lrange $column_order $llr_buffers end]
set misplaced [concat [lsearch -all -inline -not -regexp $north {(?i)llr}] [lsearch -all -inline -not -regexp $south {(?i)store}]]
result [expr {[llength $macros] == $macro_count && [llength $misplaced] == 0}] macro_order \
    "north to south: [llength $north] LLR buffers, then [llength $south] store macros; [llength $misplaced] out of place[first $misplaced]"

# --------------------------------------------------------------------------
# Keep-out around macros
# --------------------------------------------------------------------------

if {[llength $halo] == 1} {
    lappend halo [lindex $halo 0]
}
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
    result 0 halo "the flow's macro_halo '$halo' is not 'x y' in um"
} elseif {[lindex $halo 0] <= 0 || [lindex $halo 1] <= 0} {
    result 0 halo "the flow's macro halo is $halo um; the plan keeps cells away from the macros"
} else {
    set halo_x [expr {round([lindex $halo 0] * $dbu)}]
    set halo_y [expr {round([lindex $halo 1] * $dbu)}]
    set zones {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                                            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
    set inside {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone name x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend inside "[$inst getName] by $name"
                break
            }
        }
    }
    result [expr {[llength $macros] > 0 && [llength $inside] == 0}] halo \
        "[llength $inside] cells within the $halo um keep-out of a macro[first $inside]"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set signal 0
set astray {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    incr signal
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        lappend astray "[$bterm getName] (not placed)"
        continue
    }
    foreach box $boxes {
        if {[$box yMax] != [$die yMax]} {
            lappend astray "[$bterm getName] at y [um [$box yMax]]"
            break
        }
    }
}
result [expr {$signal > 0 && [llength $astray] == 0}] pins \
    "$signal signal pins, [llength $astray] off the north edge[first $astray]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

proc level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

set bottom_level [level $route_bottom]
set top_level    [level $route_top]
set flow_min_level [level $flow_min]
set flow_max_level [level $flow_max]
result [expr {$flow_min_level >= $bottom_level && $flow_min_level > 0 && $flow_min_level <= $top_level \
              && $flow_max_level == $top_level}] layers_flow \
    "flow routes on '$flow_min' to '$flow_max'; plan $route_bottom to $route_top"

# Limits stored in the database, where the flow has set them
set stored_max [$block getMaxRoutingLayer]
if {$stored_max > 0} {
    result [expr {$stored_max <= $top_level}] layers_db "database routing limit at level $stored_max; plan $route_top"
}

# Nothing drawn above the top layer
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {![$wire isVia] && [$layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] on [$layer getName]"
            }
        }
    }
}
set above [lsort -unique $above]
result [expr {[llength $above] == 0}] layers_drawn "[llength $above] pins or supply wires above $route_top[first $above]"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc is_flop {master} {
    return [regexp {^(DFF|SDF)\w*_ASAP7_75t_\w+$} [$master getName]]
}

proc is_scan_flop {master} {
    return [regexp {^SDF\w*_ASAP7_75t_\w+$} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)\w*_ASAP7_75t_\w+$} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next scan input or scan output reached from a net through repeaters
proc scan_ends {net} {
    set ends {}
    set waiting [list $net]
    set seen {}
    while {[llength $waiting] > 0} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[is_repeater $master]} {
                lappend waiting [output_net $inst]
            }
        }
    }
    return $ends
}

# Port that drives a pin, back through repeaters
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
            return ""
        }
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal]} {
                set net [$candidate getNet]
            }
        }
    }
    return ""
}

# Flow settings against the plan
set planned_ins  {}
set planned_outs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend planned_ins  "scan_in\[$chain\]"
    lappend planned_outs "scan_out\[$chain\]"
}
# The flow lists each clock with its chains' inputs and outputs
set flow_ins  {}
set flow_outs {}
set flow_clocks {}
foreach {clock inputs outputs} $flow_scan {
    lappend flow_clocks $clock
    lappend flow_ins {*}$inputs
    lappend flow_outs {*}$outputs
}
result [expr {[join $flow_ins] eq [join $planned_ins] && [join $flow_outs] eq [join $planned_outs] && $flow_scan_enable eq $scan_enable_port \
              && [string is integer -strict $flow_chain] && $flow_chain <= $scan_chain_flops}] scan_flow \
    "flow stitches [llength $flow_ins] chains on [join $flow_clocks {, }] of at most '$flow_chain' flops, enable '$flow_scan_enable'; plan $scan_chains of $scan_chain_flops on $scan_enable_port"

set flops {}
set plain {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_flop $master]} {
        lappend flops $inst
        if {![is_scan_flop $master]} {
            lappend plain [$inst getName]
        }
    }
}
result [expr {[llength $flops] > 0 && [llength $plain] == 0}] scan_flops \
    "[llength $flops] flops, [llength $plain] without scan[first $plain]"

# Scan enable on every flop and clock gate
set unheld {}
set enabled 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[is_scan_flop $master] || [regexp {^ICG} [$master getName]]} {
        incr enabled
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL" || [driving_port $iterm] ne $scan_enable_port} {
            lappend unheld [$inst getName]
        }
    }
}
result [expr {$enabled > 0 && [llength $unheld] == 0}] scan_enable \
    "$enabled scan flops and clock gates, [llength $unheld] with SE not on $scan_enable_port[first $unheld]"

# Each chain from scan_in[c] to scan_out[c]
set chained [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend broken "scan_in\[$chain\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            lappend broken "chain $chain forks or stops after $length flops ([llength $ends] ends)"
            break
        }
        lassign [lindex $ends 0] kind thing
        if {$kind eq "port"} {
            if {$thing ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on $thing"
            }
            break
        }
        if {[dict exists $chained [$thing getName]]} {
            lappend broken "chain $chain meets [$thing getName] twice"
            break
        }
        dict set chained [$thing getName] $chain
        incr length
        set net [output_net $thing]
    }
    lappend lengths $length
}
set extra_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> side index] && $index >= $scan_chains} {
        lappend extra_ports [$bterm getName]
    }
}
set longest [tcl::mathfunc::max 0 {*}$lengths]
result [expr {[llength $broken] == 0 && [llength $extra_ports] == 0}] scan_chains \
    "[llength $lengths] of $scan_chains chains traced[first $broken], [llength $extra_ports] ports beyond them[first $extra_ports]"
result [expr {[llength $lengths] == $scan_chains && $longest <= $scan_chain_flops}] scan_length \
    "chain lengths [join $lengths {, }], longest $longest (plan $scan_chain_flops)"
set loose {}
foreach inst $flops {
    if {![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
result [expr {[llength $flops] > 0 && [llength $loose] == 0}] scan_cover \
    "[dict size $chained] of [llength $flops] flops on a chain[first $loose]"

# --------------------------------------------------------------------------
# Withdrawn macro
# --------------------------------------------------------------------------

set held {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp $withdrawn_pattern [$master getName]]} {
            foreach inst [$block getInsts] {
                if {[$inst getMaster] eq $master} {
                    lappend held "[$inst getName] in $design"
                }
            }
        }
    }
}

proc netlists {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file type $path] eq "directory"} {
            lappend found {*}[netlists $path]
        } elseif {[regexp {\.(v|sv|vg|def)$} $path] && [file isfile $path]} {
            lappend found $path
        }
    }
    return $found
}

# Read in blocks, with an overlap that keeps a name whole across a seam
set folder [setting FLOORPLAN_NETLISTS build]
set files [netlists $folder]
foreach path $files {
    set channel [open $path r]
    set tail ""
    while {![eof $channel]} {
        set text "$tail[read $channel 8388608]"
        if {[regexp -line "^.*${withdrawn_pattern}.*$" $text line]} {
            lappend held "$path: [string range [string trim $line] 0 80]"
            break
        }
        set tail [string range $text end-128 end]
    }
    close $channel
}
result [expr {[llength $files] > 0 && [llength $held] == 0}] withdrawn \
    "[llength $files] netlists under $folder, [llength $held] holding a $withdrawn_pattern macro[first $held 3]"

finish
