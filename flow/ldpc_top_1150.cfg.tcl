# ==========================================================================
# ldpc_top_1150.cfg.tcl : decoder top settings of the 1.15 GHz grade
# ==========================================================================

# Read after ldpc_top.cfg.tcl when GRADE is 1150; only what differs from
# the 1.06 GHz grade stands here.

# SDC_FUNC may name another copy of the constraints, for a trial
set sdc_func [expr {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne "" ? $::env(SDC_FUNC) : "constraints/ldpc_top_1150_func.sdc"}]

# The top is a drop-in for release 1.1: every signal pin goes where
# release 1.1's routed top (PIN_REFERENCE, its DEF) has it. The floorplan
# stops if none is named; later stages don't read it.
set pin_reference_required 1
set pin_reference [expr {[info exists ::env(PIN_REFERENCE)] ? $::env(PIN_REFERENCE) : ""}]

# With the pins of release 1.1, the scan outputs of the lower row's
# partitions cross the upper row to the north edge, and the hold cells
# that the tree step put on them took the setup slack (run K2). They are
# taken out before global routing, and the hold repair there puts back
# those that the built tree needs. Without this the sign-off read 16.4 ps
# less setup slack at SS, on the LLR inputs (run A2).
set hold_cells_again 1

# The routed top's repair and flat timing count the port budgets from the
# registers that the budget helper picks with the slow corner alone, as
# the sign-off does when it times that corner (runs M2 and K5)
set port_reference_corner slow

# A trial build may name a file of changed settings (TRIAL_SETTINGS, in
# tests/cases), read last
if {[info exists ::env(TRIAL_SETTINGS)] && $::env(TRIAL_SETTINGS) ne ""} {
    source $::env(TRIAL_SETTINGS)
}
