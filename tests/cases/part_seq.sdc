# ==========================================================================
# part_seq.sdc : clock of a lone sequencer, for equivalence proofs
# ==========================================================================

create_clock -name clk -period 943.0 [get_ports clk]
