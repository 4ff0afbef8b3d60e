# ==========================================================================
# hold_shift.tcl : hold repair under the scan shift constraints
# ==========================================================================

# The shift mode times inputs that the functional mode leaves static, such
# as part_id, so its hold is repaired in a session of its own

source [file join [file dirname [info script]] common.tcl]

read_libraries $repair_corners
read_db [file join $build 4_cts.odb]
set clock_tree_built 1
read_sdc $sdc_shift
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

write_db [file join $build 4_cts.odb]
report_corner_summary 4_cts_shift $repair_corners
