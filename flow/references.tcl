# ==========================================================================
# references.tcl : port budget registers of a routed top, one corner
# ==========================================================================

# REFERENCE_STAGE names the routed database (5_route or 6_final). With one
# corner loaded and the wires extracted, the budget helper picks the
# register nearest each clock's mean arrival as the sign-off picks it when
# it times that corner. Several corners in one session give a register
# that suits all of them, which at the top lay 109 ps earlier at SS than
# the sign-off's (run M2).

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REFERENCE_STAGE)
read_corner_libraries [list $corner]
read_db [file join $build $stage.odb]
read_parasitic_settings
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build $stage.reference.spef]
write_spef $spef
read_spef -corner $corner $spef
file delete $spef

set clock_tree_built 1
read_sdc $sdc_func

set reference [open [file join $build reports $stage.reference] w]
foreach clock {clk reg_clk} {
    set budget [at_mean_arrival $clock]
    set index [lsearch -exact $budget -reference_pin]
    if {$index < 0} {
        error "references: no reference register for $clock"
    }
    puts $reference "$clock [get_full_name [lindex $budget [expr {$index + 1}]]]"
}
close $reference
