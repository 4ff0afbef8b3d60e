# ==========================================================================
# flat_timing.tcl : top and partitions timed as one netlist
# ==========================================================================

# The make flow gives LEVEL, BUILD (the top's build folder), PART_BUILD,
# FLAT_MODE (func or shift) and CORNER (slow or fast); FLAT_NETLIST may
# name another top netlist. One corner is loaded, as the sign-off does,
# because the port budgets count from a register picked for each corner.

source [file join [file dirname [info script]] .. flow common.tcl]

set mode    $::env(FLAT_MODE)
set corners [list $corner]
set netlist [expr {[info exists ::env(FLAT_NETLIST)] && $::env(FLAT_NETLIST) ne "" ?
                   $::env(FLAT_NETLIST) : [file join $build 6_final.v]}]
set sdc     [dict get [list func $sdc_func shift constraints/ldpc_top_shift.sdc] $mode]
set part    $::env(PART_BUILD)
set report  [file join $build reports flat_timing_${mode}_$corner.rpt]
file delete $report

proc fail {message} {
    puts "flat_timing: error: $message"
    exit 1
}

# Both levels' parasitics are those that OpenROAD extracts from the DEF,
# as the sign-off does (flow/extract.tcl); the router's own extraction put
# a shift-mode hold path of ECO 1's top 12.6 ps below the sign-off's figure
set top_spef  [file join $build 6_final.rc.spef]
set part_spef [file join $part 6_final.rc.spef]
set inputs [list $netlist $top_spef [file join $part 6_final.v] $part_spef $sdc]
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# --------------------------------------------------------------------------
# Netlists and parasitics
# --------------------------------------------------------------------------

# Cells link from Liberty alone. The partition's netlist defines the module
# ldpc_part, so its views are not read.
define_corners {*}$corners
foreach name $corners {
    foreach lib [corner_libraries $name] { read_liberty -corner $name $lib }
    read_liberty -corner $name $ram_lib
}
read_verilog $netlist
read_verilog [file join $part 6_final.v]
link_design ldpc_top

foreach name $part_order {
    foreach pattern [list $name/xchg_flag*/CLK $name/flag_in_q*/D] {
        if {[llength [get_pins -quiet $pattern]] != 16} {
            fail "$pattern: [llength [get_pins -quiet $pattern]] pins, not 16"
        }
    }
}
foreach pattern {u_exchange.flag_q*/D u_exchange.flag_in*/CLK} {
    if {[llength [get_pins -quiet $pattern]] != 128} {
        fail "$pattern: [llength [get_pins -quiet $pattern]] pins, not 128"
    }
}

# Port budgets on the top's own registers
# The constraints place each port budget against the register nearest the
# clock's mean arrival. Flat, that search also takes in the partitions'
# registers and lands inside a partition, whose clock arrives about 60 ps
# before the top's registers at the slow corner. A copy of the constraints
# therefore places the budgets on the registers that the sign-off picks at
# this corner (scripts/flat_references.tcl).
set reference_file [file join $build reports 6_final.$corner.reference]
if {![file isfile $reference_file]} {
    fail "missing input $reference_file"
}
set channel [open $reference_file]
set ::references [read $channel]
close $channel
foreach clock {clk reg_clk} {
    if {![dict exists $references $clock]} {
        fail "$reference_file names no reference register for $clock"
    }
}

set flat_sdc [file join $build reports flat_timing_${mode}_$corner.sdc]
if {[catch {write_sdc_at_references $sdc $flat_sdc} message]} {
    fail $message
}

set clock_tree_built 1
read_sdc $flat_sdc

# Clocks run through the routed trees of the top and of each partition.
# The budget helper that would propagate them is replaced above.
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        fail "clock [get_name $clock] is ideal"
    }
}
foreach clock {clk reg_clk} {
    if {[llength [get_pins -quiet [dict get $references $clock]]] != 1} {
        fail "reference register [dict get $references $clock] of $clock is not in the flat netlist"
    }
}

# The memory macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

foreach name $corners {
    read_spef -corner $name $top_spef
    foreach instance $part_order {
        read_spef -corner $name -path $instance $part_spef
    }
}

# --------------------------------------------------------------------------
# Worst slack and the flag hops
# --------------------------------------------------------------------------

proc worst_path_slack {from to delay corner} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        fail "no $delay path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]] at $corner"
    }
    tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

proc worst_endpoint {delay corner} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    get_full_name [get_property [lindex $ends 0] endpoint]
}

set negative 0
set file [open $report w]
puts $file "Flat timing, mode $mode, [file tail $netlist] with eight copies of the partition (ps)\n"
puts $file [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
foreach name $corners {
    set figures [list [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
                     [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    puts $file [format "%-8s %10.1f %12.1f %10.1f %12.1f" $name {*}$figures]
    if {[lindex $figures 0] < 0 || [lindex $figures 2] < 0} {
        incr negative
    }
}
puts $file ""
foreach name $corners {
    puts $file [format "%-8s worst setup at %s" $name [worst_endpoint max $name]]
    puts $file [format "%-8s worst hold at  %s" $name [worst_endpoint min $name]]
}

# Hop 1 leaves the partition's flag register for the top's exchange input
# register, hop 2 the exchange output register for the partition's input
# register; each figure is the worst of the partition's 16 lanes
puts $file "\n[format "%-8s %-6s %s" partition hop [join [lmap name $corners {format "%10s %10s" setup_$name hold_$name}]]]"
set top_in  [get_pins u_exchange.flag_q*/D]
set top_out [get_pins u_exchange.flag_in*/CLK]
foreach instance $part_order {
    foreach {hop from to} [list 1 [get_pins $instance/xchg_flag*/CLK] $top_in \
                                2 $top_out [get_pins $instance/flag_in_q*/D]] {
        set row {}
        foreach name $corners {
            foreach delay {max min} {
                set slack [worst_path_slack $from $to $delay $name]
                lappend row [format %10.1f $slack]
                if {$slack < 0} {
                    incr negative
                }
            }
        }
        puts $file [format "%-8s %-6s %s" $instance $hop [join $row]]
    }
}

# Scan links between the two clocks: paths that end on a scan input of a
# register of the other clock, with their worst slack
if {$mode eq "shift"} {
    puts $file "\n[format "%-8s %-8s %10s %10s  %s" from to setup hold link]"
    set links 0
    foreach {launch capture} {clk reg_clk reg_clk clk} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
                      -scenes $corner -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {[get_property $pin lib_pin_name] ne "SI"} {
                continue
            }
            set start [get_full_name [get_property $end startpoint]]
            set hold [get_property $end slack]
            set setup [worst_path_slack [get_property $end startpoint] $pin max $corner]
            puts $file [format "%-8s %-8s %10.1f %10.1f  %s -> %s" $launch $capture $setup $hold $start [get_full_name $pin]]
            incr links
        }
    }
    puts $file "scan links between the clocks: $links"
}
close $file

# The worst setup and hold paths in full
report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1 \
    > [file join $build reports flat_timing_${mode}_$corner.paths]
report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1 \
    >> [file join $build reports flat_timing_${mode}_$corner.paths]

# Endpoints that miss setup at the slow corner, by class, when any do
if {$corner eq "slow" && [worst_slack -max -scene slow] < 0} {
    source [file join [file dirname [info script]] endpoint_classes.tcl]
    report_endpoint_classes [file join $build reports flat_timing_${mode}_classes.rpt] slow " of the flat netlist"
}

set text [open $report]
puts [read $text]
close $text
if {$negative} {
    fail "$negative figures of negative slack in $report"
}
