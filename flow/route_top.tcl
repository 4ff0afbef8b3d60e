# ==========================================================================
# route_top.tcl : top detailed routing and filler
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries $repair_corners
read_db [file join $build 5_1_grt.odb]
set clock_tree_built 1
read_sdc $sdc_func
read_parasitic_settings
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc [file join $build reports 5_route.drc.rpt] -verbose 1

# --------------------------------------------------------------------------
# Filler in every row gap, taps kept
# --------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement

write_db [file join $build 5_route.odb]
