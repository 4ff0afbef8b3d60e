# ==========================================================================
# abstract.tcl : the routed partition's LEF and timing view of one corner
# ==========================================================================

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The constraints are read without
# their driving cells, because write_timing_model would count the clock
# port's driver into every arc and the top times the real drivers.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build 6_final.odb]
set part_views 1
set clock_tree_built 1
read_sdc $sdc_func
read_spef [file join $build 6_final.spef]

set views [file join $build abstract]
file mkdir $views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    [file join $views ${top_module}_$corner.lib]

# The layers that the partition routes are closed over its whole outline,
# and its pins stay open on the north edge
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]
}
