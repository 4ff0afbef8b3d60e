# ==========================================================================
# abstract.tcl : the routed partition's LEF and timing view of one corner
# ==========================================================================

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The constraints are read without
# their driving cells, because write_timing_model would count the clock
# port's driver into every arc and the top times the real drivers.

# The layout's views (abstract) rest on the router's extraction and serve
# the top's layout as built. flow/views.tcl writes the sign-off and
# hand-off views (views) from the parasitics that OpenROAD extracts from
# the DEF, as the sign-off does.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build 6_final.odb]
set part_views 1
set clock_tree_built 1
read_sdc $sdc_func
if {![info exists view_folder]} {
    set view_folder abstract
}
read_spef [file join $build [dict get {abstract 6_final.spef views 6_final.rc.spef} $view_folder]]

set views [file join $build $view_folder]
file mkdir $views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    [file join $views ${top_module}_$corner.lib]

# The layers that the partition routes are closed over its whole outline,
# and its pins stay open on the north edge
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $top_module.lef]
}
