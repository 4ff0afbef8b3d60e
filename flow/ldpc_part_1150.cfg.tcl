# ==========================================================================
# ldpc_part_1150.cfg.tcl : partition settings of the 1.15 GHz grade
# ==========================================================================

# Read after ldpc_part.cfg.tcl when GRADE is 1150; only what differs from
# the 1.06 GHz grade stands here.

# SDC_FUNC may name another copy of the constraints, for a trial
set sdc_func [expr {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne "" ? $::env(SDC_FUNC) : "constraints/ldpc_part_1150_func.sdc"}]
