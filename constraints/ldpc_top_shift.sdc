# ==========================================================================
# ldpc_top_shift.sdc : decoder top constraints, scan shift mode
# ==========================================================================

# Both clocks come from the tester at 100 MHz and in phase, so paths
# between them are timed as one clock. scan_en is left free, so that shift
# and capture paths are both timed, in the flow and in the sign-off alike.

set period 10000.0

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] derates.sdc]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set core_chains {}
for {set chain 0} {$chain < 50} {incr chain} {
    lappend core_chains "scan_in\[$chain\]"
}
set core_in  [get_ports [concat rst_n llr_* scan_en $core_chains]]
set core_out [get_ports [concat dec_* [string map {scan_in scan_out} $core_chains]]]
set register_in  [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[50]}]
set register_out [get_ports {reg_ack reg_rdata* scan_out[50]}]

set_input_delay  {*}$core     -max 5000.0 $core_in
set_input_delay  {*}$core     -min 0.0    $core_in
set_input_delay  {*}$register -max 5000.0 $register_in
set_input_delay  {*}$register -min 0.0    $register_in
set_output_delay {*}$core     -max 5000.0 $core_out
set_output_delay {*}$core     -min 0.0    $core_out
set_output_delay {*}$register -max 5000.0 $register_out
set_output_delay {*}$register -min 0.0    $register_out
