# ==========================================================================
# gplace.tcl : global placement and scan stitching
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

read_libraries
read_db [file join $build 2_floorplan.odb]
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------------
# Scan chains by location
# --------------------------------------------------------------------------

set chains [scan_stitch $scan_chains $scan_max_length]
set file [open [file join $build reports scan_chains.rpt] w]
puts $file [format "%-14s %-14s %-8s %s" input output clock flops]
foreach chain $chains {
    puts $file [format "%-14s %-14s %-8s %d" {*}$chain]
}
close $file

# The new scan wiring is placed once more, then every cell is put on a
# legal site outside the macros' halos
global_placement -timing_driven -density $place_density -incremental
detailed_placement

write_db  [file join $build 3_gplace.odb]
write_def [file join $build 3_gplace.def]
estimate_parasitics -placement
report_stage 3_gplace
