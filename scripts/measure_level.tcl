# ==========================================================================
# measure_level.tcl : a routed level timed under a grade's constraints
# ==========================================================================

# The make flow gives LEVEL, BUILD (the routed level's build folder, with
# 6_final.odb and 6_final.spef), GRADE (whose constraints are read), OUT
# (the report folder) and, for the top, PART_BUILD. Reports the summary at
# each corner and the failing setup endpoints by class at the slow one.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] endpoint_classes.tcl]

set out $::env(OUT)
file mkdir $out
set corners {slow typical fast}
if {[info commands read_corner_libraries] ne ""} {
    read_corner_libraries $corners
} else {
    read_libraries $corners
}
read_db [file join $build 6_final.odb]
set clock_tree_built 1
read_sdc $sdc_func
foreach name $corners {
    read_spef -corner $name [file join $build 6_final.spef]
}

set file [open [file join $out $level.summary.rpt] w]
puts $file "$level of [file normalize $build] under [file tail $sdc_func] (ps)\n"
puts $file [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach name $corners {
    puts $file [format "%-8s %10.1f %12.1f %10.1f %12.1f" $name \
        [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
        [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
}
close $file
report_endpoint_classes [file join $out $level.classes.rpt] slow " of $level"
