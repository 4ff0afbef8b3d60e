# ==========================================================================
# ldpc_part_1150_func.sdc : partition constraints of the 1.15 GHz grade,
# functional mode
# ==========================================================================

# 1.15 GHz rounded down to whole picoseconds. Every other figure, and each
# port budget but the scan outputs' as a share of the period, is that of
# the 1.06 GHz grade.
set clk_period 869.0

# The top's ports keep half the period outside, and its wires from a lower
# partition's scan outputs to the north edge take up to a quarter more
# (run K6), so the scan outputs leave three quarters outside
set scan_out_share 0.75
source [file join [file dirname [info script]] ldpc_part_func.sdc]
