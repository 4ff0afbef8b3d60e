# ==========================================================================
# place.tcl : detailed placement with timing repair
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build 3_gplace.odb]
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------

# Every switching port gets a buffer of its own. scan_en is held by case
# analysis in the functional mode, which buffer_ports skips, and still
# needs its buffer tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# --------------------------------------------------------------------------
# Setup repair, ideal clocks
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db  [file join $build 3_place.odb]
write_def [file join $build 3_place.def]

# --------------------------------------------------------------------------
# Timing at the slow corner
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_place
set worst [worst_slack -max]
set summary [open [file join $build reports 3_place.summary.rpt] w]
puts $summary [format "worst setup slack  %8.1f ps" $worst]
puts $summary [format "total negative     %8.1f ps" [total_negative_slack -max]]
puts $summary [format "failing endpoints  %8d" [sta::endpoint_violation_count max]]
puts $summary [format "target             %8.1f ps, %s" $setup_target \
    [expr {$worst >= $setup_target ? "met" : "missed"}]]
close $summary
