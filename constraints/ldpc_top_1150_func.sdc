# ==========================================================================
# ldpc_top_1150_func.sdc : decoder top constraints of the 1.15 GHz grade,
# functional mode
# ==========================================================================

# 1.15 GHz rounded down to whole picoseconds. The LLR input delay (380 ps),
# the decoded output delay (425 ps), the register port and every other
# figure are those of the 1.06 GHz grade.
set clk_period 869.0
source [file join [file dirname [info script]] ldpc_top_func.sdc]
