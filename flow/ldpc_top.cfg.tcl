# ==========================================================================
# ldpc_top.cfg.tcl : decoder top layout settings by stage
# ==========================================================================

set top_module ldpc_top
set views      [file join $::env(PART_BUILD) abstract]
set block_lefs [list [file join $views ldpc_part.lef]]
set block_libs [list [file join $views ldpc_part_$corner.lib]]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Two rows of four partitions under a band for the pins and the top logic.
# The outline follows from the partition's (runs/ records it). Sizes in
# um, on the site grid (0.054 x 0.270).
set part_columns   4
set part_rows      2
set channel        10.800
set band_depth     22.140
set edge_margin    0.540
set core_margin    {0.540 0.540 0.540 0.540}

proc level_outline {} {
    global part_columns part_rows channel band_depth edge_margin
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster ldpc_part]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    list [expr {2 * $edge_margin + $part_columns * $width + ($part_columns - 1) * $channel}] \
         [expr {$edge_margin + $part_rows * $height + ($part_rows - 1) * $channel + $band_depth}]
}

set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# Partition instances, west to east, the upper row first
set part_order  {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set part_orient R0

# Rows are cut 0.54 um around each partition. Rows in the channels between
# partitions are shorter than a tap's reach allows and are dropped.
set macro_halo   {0.540 0.540}
set row_min_width 14.0

# Pins on the north edge: the three interfaces in the order of
# constraints/pin_order.csv, the clocks and resets beside them, and the
# scan ports free, so that each lands near its partition.
set pin_layer      M5
set pin_order_file constraints/pin_order.csv
set pin_groups {
    llr     {0.02 0.26} {csv:llr}
    dec     {0.28 0.42} {csv:dec}
    clocks  {0.44 0.47} {clk rst_n reg_clk reg_rst_n scan_en}
    reg     {0.49 0.76} {csv:reg}
    scan    free        {scan_in* scan_out*}
}

# Routing layers
set min_route_layer M1
set max_route_layer M7

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_script [file join [file dirname [info script]] pdn_top.tcl]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The top's own flops, after the 48 partition chains: two chains on clk and
# one on reg_clk
set scan_enable scan_en
set scan_chains {
    clk     {scan_in[48] scan_in[49]} {scan_out[48] scan_out[49]}
    reg_clk {scan_in[50]}             {scan_out[50]}
}
set scan_max_length 2000

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density 0.60
# SDC_FUNC may name another copy of the constraints, for a trial
set sdc_func [expr {[info exists ::env(SDC_FUNC)] && $::env(SDC_FUNC) ne "" ? $::env(SDC_FUNC) : "constraints/ldpc_top_func.sdc"}]

# Setup repair aims this far past zero, for the clock tree and wires to
# come; the placed slack is judged against the target
set setup_margin 10.0
set setup_target -47.0
