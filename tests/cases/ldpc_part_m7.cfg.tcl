# ==========================================================================
# ldpc_part_m7.cfg.tcl : partition settings that route up to M7
# ==========================================================================

source [file join [file dirname [info script]] .. .. flow ldpc_part.cfg.tcl]

set max_route_layer M7
