# ==========================================================================
# grt_top.tcl : top global routing and timing repair on its wires
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock_report_top.tcl]

read_corner_libraries $repair_corners
read_db [file join $build 4_cts.odb]
set clock_tree_built 1
read_top_modes $repair_corners
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

# --------------------------------------------------------------------------
# Hold cells of the tree step
# --------------------------------------------------------------------------

# Where the level's settings ask for it, the hold cells that the tree step
# added are taken out, and the hold repair on the global routes below puts
# back those that the built tree still needs. The tree step repairs hold
# before the clocks of both modes are balanced, and its cells can stand on
# paths that then have setup to spare no more.
if {[info exists hold_cells_again] && $hold_cells_again} {
    set cells [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]
    if {[llength $cells]} {
        remove_buffers {*}$cells
    }
    puts "grt: removed [llength $cells] hold cells of the tree step"
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file [file join $build reports 5_1_grt.congestion.rpt] -verbose

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------

# Each port meets a buffer of its own, which the repairs may have taken
# out or shared with other loads
proc buffer_bare_ports {cell} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set buffer [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$buffer} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} {
                set bare 1
            }
        }
        if {$bare} {
            set name [$bterm getName]
            set base [string map {[ _ ] _} $name]
            if {[$bterm getIoType] eq "INPUT"} {
                insert_buffer -buffer_cell $cell -net $net -buffer_name port_$base -net_name port_net_$base
            } else {
                insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
                    -buffer_name port_$base -net_name port_net_$base
            }
            puts "grt: buffered port $name"
        }
    }
}

estimate_parasitics -global_routing
report_corner_summary 5_1_grt_before [concat $repair_corners [lmap name $repair_corners {string cat shift_ $name}]]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_bare_ports $port_buffer
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build reports 5_1_grt.congestion.rpt]
check_placement

write_db [file join $build 5_1_grt.odb]

estimate_parasitics -global_routing
report_stage 5_1_grt
report_corner_summary 5_1_grt [concat $repair_corners [lmap name $repair_corners {string cat shift_ $name}]]
report_top_clock_tree 5_1_grt $repair_corners
