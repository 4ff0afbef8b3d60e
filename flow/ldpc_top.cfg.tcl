# ==========================================================================
# ldpc_top.cfg.tcl : decoder top layout settings by stage
# ==========================================================================

set top_module ldpc_top
set views      [file join $::env(PART_BUILD) abstract]
set block_lefs [list [file join $views ldpc_part.lef]]
set block_libs [list [file join $views ldpc_part_$corner.lib]]

# With corners named, each reads the partition's view of its own corner
proc read_corner_libraries {corners} {
    global views
    read_libraries $corners
    foreach name $corners {
        read_liberty -corner $name [file join $views ldpc_part_$name.lib]
    }
}

# Repairs after the clock tree time two modes, the functional one and the
# shift mode, each at the corners read. Only the shift mode times paths
# between clk and reg_clk, and those from scan_en, for hold.
set sdc_shift constraints/ldpc_top_shift.sdc
proc read_top_modes {corners} {
    global sdc_func sdc_shift views ram_lib
    set_mode func
    read_sdc $sdc_func
    read_sdc -mode shift $sdc_shift
    foreach name $corners {
        define_scene shift_$name -mode shift -liberty \
            [concat [corner_libraries $name] [list $ram_lib [file join $views ldpc_part_$name.lib]]]
    }
    set_mode func
}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Two rows of four partitions under a band for the pins and the top logic.
# The outline follows from the partition's (runs/ records it). Sizes in
# um, on the site grid (0.054 x 0.270).
set part_columns   4
set part_rows      2
set band_depth     22.140

# Partitions stand on a 0.432 um grid in x, a multiple of the site width
# and of the M5 pitch, so that their M5 pins fall on the top's tracks. The
# margin and the channel are multiples of it less the partition's width.
set part_grid      0.432
set channel        11.016
set edge_margin    0.864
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

# Routing layers: M1 holds the rails and the cells' pins, the top's own
# wires end on M7, and the clock keeps to the four upper layers
set min_route_layer       M2
set max_route_layer       M7
set min_clock_route_layer M4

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

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------

set repair_corners {slow fast}

# The tree is priced as routed on M7, the only layer that crosses the
# upper row of partitions. The builder balances the partitions' clock pins
# by the insertion delay of their views.
set clock_wire_layer M7
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_max_skew     25.0

# In the shift mode both clocks come in phase from the tester. clk's tree
# waits for the partitions' insertion delay, so reg_clk's root gets a
# chain of buffers that brings its registers' mean latency to within the
# tolerance of clk's at the slow corner. The extracted clk tree comes out
# faster than its estimate at this stage (run D2), and the chain aims
# that much lower.
set delay_buffer    BUFx4_ASAP7_75t_L
set delay_tolerance 10.0
set delay_estimate  50.0
set delay_limit     48

set port_buffer BUFx4_ASAP7_75t_R

set hold_margin         8.0
set hold_buffer_percent 40
set route_setup_margin  5.0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# --------------------------------------------------------------------------
# Final timing
# --------------------------------------------------------------------------

set final_corners {slow typical fast}
