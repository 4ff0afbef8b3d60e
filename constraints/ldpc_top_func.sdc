# ==========================================================================
# ldpc_top_func.sdc : decoder top constraints, functional mode
# ==========================================================================

# The core clock's period, 943 ps (1.06 GHz). The 1.15 GHz grade's
# constraints set clk_period before they source this file. The LLR and
# decoded-output budgets stay in ps, because the PCS abuts at either grade.
set core_period     [expr {[info exists clk_period] ? $clk_period : 943.0}]
set register_period 10000.0

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] derates.sdc]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# scan_en is 0 in the functional mode: the scan muxes pass functional data
# and the clock gates their functional enables.
set_case_analysis 0 [get_ports scan_en]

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

# LLR stream
set_input_delay  {*}$core -max 380.0 [get_ports llr_*]
set_input_delay  {*}$core -min 0.0   [get_ports llr_*]

# Decoded output
set_output_delay {*}$core -max 425.0 [get_ports dec_*]
set_output_delay {*}$core -min 0.0   [get_ports dec_*]

# Register port
set register_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$register -max 5000.0 $register_in
set_input_delay  {*}$register -min 0.0    $register_in
set_output_delay {*}$register -max 5000.0 $register_out
set_output_delay {*}$register -min 0.0    $register_out

# Scan ports at half the period of their chain's clock. Chain 50 is on
# reg_clk.
set core_chains {}
for {set chain 0} {$chain < 50} {incr chain} {
    lappend core_chains "scan_in\[$chain\]"
}
set core_scan_in  [get_ports [concat scan_en $core_chains]]
set core_scan_out [get_ports [string map {scan_in scan_out} $core_chains]]
set_input_delay  {*}$core     -max [expr {0.5 * $core_period}]     $core_scan_in
set_input_delay  {*}$core     -min 0.0                              $core_scan_in
set_input_delay  {*}$register -max [expr {0.5 * $register_period}] [get_ports {scan_in[50]}]
set_input_delay  {*}$register -min 0.0                              [get_ports {scan_in[50]}]
set_output_delay {*}$core     -max [expr {0.5 * $core_period}]     $core_scan_out
set_output_delay {*}$core     -min 0.0                              $core_scan_out
set_output_delay {*}$register -max [expr {0.5 * $register_period}] [get_ports {scan_out[50]}]
set_output_delay {*}$register -min 0.0                              [get_ports {scan_out[50]}]

# Resets arrive at any time and are bounded below
set_input_delay  {*}$core     0.0 [get_ports rst_n]
set_input_delay  {*}$register 0.0 [get_ports reg_rst_n]

# --------------------------------------------------------------------------
# Asynchronous inputs and crossings
# --------------------------------------------------------------------------

# rst_n is asynchronous and enters the core reset synchronizer: bound its
# wire to the first stage, and leave hold to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and enters the register reset synchronizer:
# bound its wire to the first stage, and leave hold to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Core to register domain: the toggle and reset state pass synchronizers,
# and the status word is held while its toggle crosses. Bound the skew
# between them to one core cycle; hold is meaningless between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Register to core domain: the toggle passes a synchronizer and CTRL is
# held while it crosses. Bound the skew to one core cycle; hold is
# meaningless between the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
