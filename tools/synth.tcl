# ==========================================================================
# synth.tcl : gatesyn synthesis of one level
# ==========================================================================

# tools.mk passes every setting as a SYNTH_* variable of the environment.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set threads [setting SYNTH_THREADS 8]
file mkdir $out

set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# --------------------------------------------------------------------------
# Design rules, before the design is linked
# --------------------------------------------------------------------------

# Registers pair by name with the RTL, hold their true polarity and are not
# joined, because the scan swap and the register checks after layout follow
# them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------

set boxes {}
foreach box [setting SYNTH_BLACKBOX] {
    lappend boxes -blackbox $box
}
if {[setting SYNTH_UNITS 0]} {
    set_keep_hierarchy -all
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_SOURCES]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The stages guide the equivalence check of the netlist against the RTL
synthesize -effort medium -stages $out/stages

report_results
write_netlist $out/synth.v
write_register_record $out/synth.registers
if {[setting SYNTH_UNITS 0]} {
    report_cell_usage
} else {
    report_cell_usage -flat
}
