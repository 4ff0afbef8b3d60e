# ==========================================================================
# grt.tcl : global routing and timing repair on its wires
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries $repair_corners
read_db [file join $build 4_cts.odb]
set clock_tree_built 1
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer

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

estimate_parasitics -global_routing
report_corner_summary 5_1_grt_before $repair_corners

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $build reports 5_1_grt.congestion.rpt]
check_placement

write_db [file join $build 5_1_grt.odb]

estimate_parasitics -global_routing
report_stage 5_1_grt
report_corner_summary 5_1_grt $repair_corners
