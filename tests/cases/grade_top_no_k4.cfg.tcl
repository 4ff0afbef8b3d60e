# ==========================================================================
# grade_top_no_k4.cfg.tcl : grade top trial keeping the tree's hold cells
# ==========================================================================

set hold_cells_again 0
