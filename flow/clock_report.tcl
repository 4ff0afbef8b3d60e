# ==========================================================================
# clock_report.tcl : skew and insertion delay at each corner
# ==========================================================================

# Latency of a rising clock edge at a pin, midway between early and late
proc clock_pin_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock_report: no rising clock arrival at [get_full_name $pin]"
}

# Registers and SRAMs apart, since the SRAMs hang on leaf nets of the tree
proc report_clock_tree {stage corners} {
    global build
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell]} {
            lappend macros $pin
        } elseif {[string match SDFH* $cell]} {
            lappend registers $pin
        }
    }
    if {![llength $registers]} {
        error "clock_report: no registers"
    }

    set file [open [file join $build reports $stage.clock.rpt] w]
    puts $file [format "%-8s %8s %8s %8s %8s %8s %8s" corner registers min mean max skew sram_max]
    foreach corner $corners {
        set times [lmap pin $registers {clock_pin_latency $pin $corner}]
        set least [tcl::mathfunc::min {*}$times]
        set most  [tcl::mathfunc::max {*}$times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset 0.0
        foreach pin $macros {
            set gap [expr {[clock_pin_latency $pin $corner] - $mean}]
            if {abs($gap) > abs($offset)} {
                set offset $gap
            }
        }
        puts $file [format "%-8s %8d %8.1f %8.1f %8.1f %8.1f %+8.1f" $corner [llength $times] \
            $least $mean $most [expr {$most - $least}] $offset]
    }
    puts $file "\nps; sram_max is the SRAM clock pin furthest from the registers' mean\n"
    puts $file [format "%-40s %s" sram_clock_pin [join [lmap corner $corners {format %8s $corner}]]]
    foreach pin $macros {
        puts $file [format "%-40s %s" [get_full_name $pin] \
            [join [lmap corner $corners {format %8.1f [clock_pin_latency $pin $corner]}]]]
    }
    close $file
}
