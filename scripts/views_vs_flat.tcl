# ==========================================================================
# views_vs_flat.tcl : slack of the top's own registers, one corner
# ==========================================================================

# The make flow gives BUILD (the top's build folder), PART_BUILD, LEVEL,
# COMPARE_KIND (hier: the partitions by their timing views; flat: by their
# netlists), COMPARE_MODE (func or shift), CORNER, TOP_SPEF, PART_SPEF or
# PART_VIEWS, and COMPARE_OUT. One corner is loaded, as the sign-off does.

source [file join [file dirname [info script]] .. flow common.tcl]

set kind $::env(COMPARE_KIND)
set mode $::env(COMPARE_MODE)
set out  $::env(COMPARE_OUT)
set part $::env(PART_BUILD)
set delay [dict get {slow max typical max fast min} $corner]

proc fail {message} {
    puts "views_vs_flat: error: $message"
    exit 1
}

if {$kind ni {hier flat}} {
    fail "COMPARE_KIND is $kind, not hier or flat"
}
set sdc [dict get [list func $sdc_func shift constraints/ldpc_top_shift.sdc] $mode]
set inputs [list [file join $build 6_final.v] $::env(TOP_SPEF) $sdc [file join $build reports 6_final.$corner.reference]]
if {$kind eq "flat"} {
    lappend inputs [file join $part 6_final.v] $::env(PART_SPEF)
} else {
    set view [file join $::env(PART_VIEWS) ldpc_part_$corner.lib]
    lappend inputs $view
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

define_corners $corner
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner $ram_lib
if {$kind eq "hier"} {
    read_liberty -corner $corner $view
}
read_verilog [file join $build 6_final.v]
if {$kind eq "flat"} {
    read_verilog [file join $part 6_final.v]
}
link_design ldpc_top

set channel [open [file join $build reports 6_final.$corner.reference]]
set ::references [read $channel]
close $channel
set copy [file join [file dirname $out] [file rootname [file tail $out]].sdc]
if {[catch {write_sdc_at_references $sdc $copy} message]} {
    fail $message
}
set clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

read_spef -corner $corner $::env(TOP_SPEF)
if {$kind eq "flat"} {
    foreach instance $part_order {
        read_spef -corner $corner -path $instance $::env(PART_SPEF)
    }
}

# --------------------------------------------------------------------------
# Registers of the top
# --------------------------------------------------------------------------

# A line per data pin and output port: its worst slack, and the early and
# late clock arrival at its register (ps)
set count 0
set file [open $out w]
puts $file "# $kind $mode $corner $delay"
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    if {[string match u_part* $name]} {
        continue
    }
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || abs($slack) > 1e20} {
        continue
    }
    set clock_pin {}
    if {[string first / $name] >= 0} {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
    set early "-"
    set late  "-"
    if {[llength $clock_pin]} {
        set early [format %.2f [get_property $clock_pin arrival_min_rise]]
        set late  [format %.2f [get_property $clock_pin arrival_max_rise]]
    }
    puts $file [format "%s %.2f %s %s" $name $slack $early $late]
    incr count
}
close $file
if {$count < 1000} {
    fail "only $count timed data pins of the top's registers"
}
puts "views_vs_flat: $count data pins written to $out"
