# ==========================================================================
# abstract.tcl : the placed partition's LEF and timing view of one corner
# ==========================================================================

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The constraints are read without
# their driving cells, because the top times the real drivers.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build 3_place.odb]
set part_views 1
read_sdc $sdc_func
read_parasitic_settings
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

set views [file join $build abstract]
file mkdir $views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    [file join $views ${top_module}_$corner.lib]

# The layers that the partition routes are closed over its whole outline
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]
}
