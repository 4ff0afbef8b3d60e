# ==========================================================================
# clock_report_top.tcl : top clock latency against the partitions'
# ==========================================================================

# Latency of a rising clock edge at a pin, midway between early and late
proc top_pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock_report: no rising $clock arrival at [get_full_name $pin]"
}

# Mean latency of the partition's registers behind its clock pin, from the
# clock report of its final stage
proc partition_internal_latency {corner} {
    set file [file join $::env(PART_BUILD) reports 6_final.clock.rpt]
    set table [open $file]
    set text [read $table]
    close $table
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $corner && [string is integer -strict [lindex $line 1]]} {
            return [lindex $line 3]
        }
    }
    error "clock_report: no $corner line in $file"
}

# Mean latency of the registers of one clock
proc clock_register_mean {clock corner} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] &&
            [get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            lappend times [top_pin_latency $pin $clock $corner]
        }
    }
    if {![llength $times]} {
        error "clock_report: no registers on $clock"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc spread {times} {
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    list $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]
}

# Registers of each clock, then the partitions' registers, each partition's
# clock pin arrival plus its internal latency
proc report_top_clock_tree {stage corners} {
    global build part_order
    set groups {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![string match SDFH* [get_property $cell ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "clock_report: [get_full_name $pin] has [llength $clocks] clocks"
        }
        dict lappend groups [get_name [lindex $clocks 0]] $pin
    }
    foreach clock {clk reg_clk} {
        if {![dict exists $groups $clock]} {
            error "clock_report: no registers on $clock"
        }
    }

    set file [open [file join $build reports $stage.clock.rpt] w]
    puts $file [format "%-8s %-10s %6s %8s %8s %8s %8s %8s" corner sinks count min mean max skew offset]
    set partition_rows {}
    foreach corner $corners {
        set register_mean 0.0
        foreach clock {clk reg_clk} {
            set pins [dict get $groups $clock]
            lassign [spread [lmap pin $pins {top_pin_latency $pin $clock $corner}]] least mean most skew
            if {$clock eq "clk"} {
                set register_mean $mean
            }
            puts $file [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock [llength $pins] \
                $least $mean $most $skew]
        }
        set inside [partition_internal_latency $corner]
        set times {}
        foreach name $part_order {
            set arrival [top_pin_latency [get_pins $name/clk] clk $corner]
            lappend times [expr {$arrival + $inside}]
            dict lappend partition_rows $name [format %8.1f $arrival]
        }
        lassign [spread $times] least mean most skew
        puts $file [format "%-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f" $corner partitions [llength $times] \
            $least $mean $most $skew [expr {$mean - $register_mean}]]
    }
    puts $file "\nps; the partitions' row adds the mean latency of their own registers"
    puts $file "(from their clock report) to the arrival at their clock pins, and its"
    puts $file "offset is its mean less that of the top's clk registers\n"
    puts $file [format "%-12s %s" clock_pin [join [lmap corner $corners {format %8s $corner}]]]
    dict for {name row} $partition_rows {
        puts $file [format "%-12s %s" $name/clk [join $row]]
    }
    close $file
}
