# ==========================================================================
# ldpc_part_shift.sdc : partition constraints, scan shift mode
# ==========================================================================

# scan_en is left free, so that shift and capture paths are both timed,
# in the flow and in the sign-off alike.

set period 10000.0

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
# Drivers and loads
# --------------------------------------------------------------------------

if {![info exists part_views] || !$part_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 5000.0 $inputs
set_input_delay  {*}$outside -min 0.0    $inputs
set_output_delay {*}$outside -max 5000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]
