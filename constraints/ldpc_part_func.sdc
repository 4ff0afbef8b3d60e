# ==========================================================================
# ldpc_part_func.sdc : partition constraints, functional mode
# ==========================================================================

# part_views is set to 1 by the step that writes the partition's timing
# views: they carry no driving cell, because the top times the real driver.

# The clock's period, 943 ps (1.06 GHz). The 1.15 GHz grade's constraints
# set clk_period before they source this file; every budget below follows.
set period [expr {[info exists clk_period] ? $clk_period : 943.0}]

# --------------------------------------------------------------------------
# Clock clk
# --------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] derates.sdc]

# The memory macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# scan_en is 0 in the functional mode: the scan muxes pass functional data
# and the clock gates their functional enables.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

if {![info exists part_views] || !$part_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# Ports registered on both sides leave half the period outside. The
# exchange ports are registered here only, and the top's exchange
# registers leave 60% of the period outside.
set half     [expr {0.5 * $period}]
set exchange [expr {0.6 * $period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set registered_in [get_ports {rst_n load_* ctl_* hd_req hd_word* scan_en scan_in*}]
set exchange_in   [get_ports {xchg_flag_in* xchg_par_in*}]
set registered_out [get_ports {hd_data*}]
set exchange_out   [get_ports {xchg_flag[*] xchg_par[*] xchg_syn*}]

# Load, control and hard-decision interfaces
set_input_delay  {*}$outside -max $half $registered_in
set_input_delay  {*}$outside -min 0.0   $registered_in
set_output_delay {*}$outside -max $half $registered_out
set_output_delay {*}$outside -min 0.0   $registered_out

# Scan outputs reach the top's scan_out ports unregistered, through its
# band. The 1.15 GHz grade sets scan_out_share to leave the top's wires
# their part of the period.
if {![info exists scan_out_share]} {
    set scan_out_share 0.5
}
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# part_id is tied at the top and never changes: it is a static input,
# bounded from the port to its register, with no hold check
set_max_delay $period -ignore_clock_latency -from [get_ports part_id*]
set_false_path -hold -from [get_ports part_id*]

# Flag exchange
set_input_delay  {*}$outside -max $exchange $exchange_in
set_input_delay  {*}$outside -min 0.0       $exchange_in
set_output_delay {*}$outside -max $exchange $exchange_out
set_output_delay {*}$outside -min 0.0       $exchange_out
