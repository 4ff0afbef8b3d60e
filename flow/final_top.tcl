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

# --------------------------------------------------------------------------
# Port budget references
# --------------------------------------------------------------------------

# The register that each clock's port budgets are placed against, chosen
# among the top's own registers with the partitions as blocks. Flat timing
# places its budgets on the same registers.
set reference [open [file join $build reports 6_final.reference] w]
foreach clock {clk reg_clk} {
    set budget [at_mean_arrival $clock]
    set index [lsearch -exact $budget -reference_pin]
    if {$index < 0} {
        error "final_top: no reference register for $clock"
    }
    puts $reference "$clock [get_full_name [lindex $budget [expr {$index + 1}]]]"
}
close $reference
