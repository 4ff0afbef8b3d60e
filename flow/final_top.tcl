# ==========================================================================
# final_top.tcl : top final database, DEF, netlist and extracted timing
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock_report_top.tcl]

read_corner_libraries $final_corners
read_db [file join $build 5_eco.odb]

# The database and DEF are written before extraction, which drops the
# router's patches
write_db      [file join $build 6_final.odb]
write_def     [file join $build 6_final.def]
write_verilog [file join $build 6_final.v]

# --------------------------------------------------------------------------
# Timing on extracted wires, one set of rules for every corner
# --------------------------------------------------------------------------

set clock_tree_built 1
read_sdc $sdc_func
read_parasitic_settings
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build 6_final.spef]
write_spef $spef
foreach name $final_corners {
    read_spef -corner $name $spef
}

report_stage 6_final
report_corner_summary 6_final $final_corners
report_top_clock_tree 6_final $final_corners
report_design_area
