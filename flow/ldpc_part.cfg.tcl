# ==========================================================================
# ldpc_part.cfg.tcl : partition layout settings by stage
# ==========================================================================

set top_module ldpc_part
set block_lefs {}
set block_libs {}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Outline from the first synthesis at 50% utilization (runs/ records the
# derivation). Sizes in um, on the site grid (0.054 x 0.270).
set core_margin  {0.540 0.540 0.540 0.540}

proc level_outline {} {
    list 145.800 126.090
}

set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro column along the west edge, north to south, flipped so that the
# pins on the macro's left edge face east. One macro every 24 rows.
set macro_order  {u_llr0 u_llr1 u_llr2 u_store0 u_store1 u_store2 u_store3
                  u_store4 u_store5 u_store6 u_store7 u_store8 u_store9}
set macro_pitch  6.480
set macro_orient MY

# Rows are cut 1.08 um around each macro. East of the column a strip is
# kept half empty for the hold buffers of the macro inputs, about five a
# pin (37 pins, 13 macros, BUFx2 at 0.087 um2: 210 um2).
set macro_halo        {1.080 0.270}
set row_min_width     0.0
set hold_strip_width  6.000
set hold_strip_density 50

# Signal pins on the north edge, grouped by interface from west to east,
# each group over a share of the edge.
set pin_layer M5
set pin_groups {
    load    {0.02 0.34} {load_valid load_index* load_buf* load_data*}
    control {0.34 0.46} {clk rst_n part_id* ctl_*}
    exchange {0.46 0.80} {xchg_*}
    decision {0.80 0.93} {hd_req hd_word* hd_data*}
    scan    {0.93 0.99} {scan_en scan_in* scan_out*}
}

# Routing layers: M1 holds the rails and the cells' pins, and clocks keep
# to the three upper layers
set min_route_layer       M2
set max_route_layer       M6
set min_clock_route_layer M4

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_script [file join [file dirname [info script]] pdn_part.tcl]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Six chains on clk, each at most 2,000 flops
set scan_enable     scan_en
set scan_inputs     {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_outputs    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set scan_chains     [list clk $scan_inputs $scan_outputs]
set scan_max_length 2000

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density 0.62
# SDC_FUNC may name another copy of the constraints, for a trial
set sdc_func [expr {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne "" ? $::env(SDC_FUNC) : "constraints/ldpc_part_func.sdc"}]
set sdc_shift constraints/ldpc_part_shift.sdc

# Setup repair aims this far past zero, for the clock tree and wires to
# come; the placed slack is judged against the target
set setup_margin 10.0
set setup_target -47.0

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

# Setup and hold are repaired at both ends of the corners
set repair_corners {slow fast}

# The tree is priced as routed on M5, far below the platform's clock wire
# estimate. The skew bound keeps the builder from spending skew on timing.
set clock_wire_layer M5
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_max_skew     25.0
set macro_clock_pin  clk
set macro_clock_buffer BUFx12_ASAP7_75t_L

# A few ps of hold kept in hand for the extracted wires
set hold_margin 8.0

# Setup margin on the global routes, for the detailed wires
set route_setup_margin 5.0

# Scan shift paths need a hold buffer at about every other flop
set hold_buffer_percent 40

# Slew is repaired this many percent inside the limits, for the extracted
# wires
set slew_margin 15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves to the detailed
# router, from the congestion map of the first global route
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Final timing and views
# --------------------------------------------------------------------------

set final_corners {slow typical fast}
