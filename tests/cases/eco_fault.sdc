# ==========================================================================
# eco_fault.sdc : partition constraints with hold uncertainty raised
# ==========================================================================

# A bad input for the ECO stage. The routed partition meets hold at the
# fast corner by 4.6 ps (run E1), and 12 ps more of hold uncertainty makes
# 49 endpoints miss (run E3), which the stage must find and repair.

source [file join [file dirname [info script]] .. .. constraints ldpc_part_func.sdc]

set_clock_uncertainty -hold 20.0 [get_clocks clk]
