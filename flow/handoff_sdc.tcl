# ==========================================================================
# handoff_sdc.tcl : a level's constraints written out with numbers
# ==========================================================================

# BUILD is the hand-off folder, MODE func or shift, and PART_BUILD and
# TOP_BUILD name the builds of the two levels. One session a mode and a
# corner, because each port budget refers to the register whose clock
# arrives nearest the mean at the corners loaded.

source [file join [file dirname [info script]] common.tcl]

set mode   $::env(MODE)
set source [dict get [list ldpc_part $::env(PART_BUILD) ldpc_top $::env(TOP_BUILD)] $level]

read_libraries
read_verilog [file join $source 6_final.v]
link_design $top_module
read_spef [file join $source 6_final.rc.spef]

set clock_tree_built 1
read_sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]
write_sdc [file join $build ${top_module}_${mode}_$corner.sdc]
