# ==========================================================================
# handoff_sdc.tcl : a level's constraints written out with numbers
# ==========================================================================

# BUILD is the hand-off folder, MODE func or shift, and PART_BUILD and
# TOP_BUILD name the builds of the two levels. One session a mode and a
# corner, because each port budget refers to a register picked for that
# corner.

source [file join [file dirname [info script]] common.tcl]

set mode   $::env(MODE)
set source [dict get [list ldpc_part $::env(PART_BUILD) ldpc_top $::env(TOP_BUILD)] $level]
set sdc    [dict get [list func $sdc_func shift $sdc_shift] $mode]

read_libraries
read_verilog [file join $source 6_final.v]
link_design $top_module
read_spef [file join $source 6_final.rc.spef]

# --------------------------------------------------------------------------
# Port budgets on the sign-off's registers
# --------------------------------------------------------------------------

# The budget helper would pick its own register in this session, from the
# top's registers alone and on the abstract views. The budgets count
# instead from the registers that OpenROAD picks on the sign-off's
# parasitics at this corner (scripts/flat_references.tcl), as in flat
# timing.
set reference_file [file join $build reports ${top_module}_$corner.reference]
if {![file isfile $reference_file]} {
    error "handoff_sdc: missing reference file $reference_file"
}
set channel [open $reference_file]
set ::references [read $channel]
close $channel
foreach clock [dict get {ldpc_top {clk reg_clk} ldpc_part clk} $level] {
    if {![dict exists $::references $clock]} {
        error "handoff_sdc: $reference_file names no reference register for $clock"
    }
    if {[llength [get_pins -quiet [dict get $::references $clock]]] != 1} {
        error "handoff_sdc: reference register [dict get $::references $clock] of $clock is not in [file join $source 6_final.v]"
    }
}

set copy [file join $build reports ${top_module}_${mode}_${corner}_at_references.sdc]
write_sdc_at_references $sdc $copy

# The helper propagated the clocks through the built trees, which the copy
# no longer calls
set clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

write_sdc [file join $build ${top_module}_${mode}_$corner.sdc]
