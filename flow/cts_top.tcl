# ==========================================================================
# cts_top.tcl : top clock trees, timing repair at two corners
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock_report_top.tcl]

read_corner_libraries $repair_corners
read_db [file join $build 3_place.odb]
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# --------------------------------------------------------------------------
# Delay at reg_clk's root
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [[$block findInst clkbuf_0_reg_clk] getLocation] root_x root_y
set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

estimate_parasitics -placement
set target [expr {[clock_register_mean clk slow] - $delay_estimate}]
set count 0
while {[clock_register_mean reg_clk slow] < $target - $delay_tolerance} {
    if {$count == $delay_limit} {
        error "reg_clk is still [expr {$target - [clock_register_mean reg_clk slow]}] ps early after $count buffers"
    }
    insert_buffer -buffer_cell $delay_buffer -net [[$block findBTerm reg_clk] getNet] -location $location \
        -buffer_name reg_clk_delay_$count -net_name reg_clk_delay_net_$count
    incr count
    estimate_parasitics -placement
}
puts [format "cts: %d buffers bring reg_clk to %.1f ps, for clk at %.1f ps less %.1f" $count \
    [clock_register_mean reg_clk slow] [expr {$target + $delay_estimate}] $delay_estimate]

# --------------------------------------------------------------------------
# Timing repair on the built trees
# --------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival
set clock_tree_built 1
read_top_modes $repair_corners
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement

write_db [file join $build 4_cts.odb]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_corner_summary 4_cts [concat $repair_corners [lmap name $repair_corners {string cat shift_ $name}]]
report_top_clock_tree 4_cts $repair_corners
