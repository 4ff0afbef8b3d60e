# ==========================================================================
# port_clocks.tcl : clock latency and slack at the top's port registers
# ==========================================================================

# CORNER (slow, typical or fast), MODE (func or shift), TOP_BUILD,
# PART_BUILD, OUT (the report) and FLOW_HOME are given, one corner and mode
# a session.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set top     $::env(TOP_BUILD)
set part    $::env(PART_BUILD)
set report  $::env(OUT)
set platform [file join $::env(FLOW_HOME) platforms asap7]

source flow/scan.tcl

# --------------------------------------------------------------------------
# Libraries, layout and parasitics
# --------------------------------------------------------------------------

set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$stamp.lib.gz]
    }
    read_liberty [file join $platform lib NLDM asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}
read_liberty [file join $platform lib NLDM fakeram7_64x28.lib]
read_liberty [file join $part abstract ldpc_part_$corner.lib]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_64x28.lef]
read_lef [file join $part abstract ldpc_part.lef]

# The layout tool's database has a newer schema than this session reads,
# so the layout comes from its DEF
read_def [file join $top 6_final.def]

set clock_tree_built 1
read_sdc constraints/ldpc_top_$mode.sdc
read_spef [file join $top 6_final.spef]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Shift mode: slack between the two clocks, which the tester sends in phase
# --------------------------------------------------------------------------

# scan_en is held at 1, as the sign-off's shift mode holds it
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set file [open $report w]
    puts $file "Paths between the clocks in [file join $top 6_final.def], shift mode, corner $corner (ps)\n"
    puts $file [format "%-8s %-8s %8s %8s" from to setup hold]
    foreach {from to} {clk reg_clk reg_clk clk} {
        set slack {}
        foreach delay {max min} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                           -group_path_count 1]
            lappend slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        }
        puts $file [format "%-8s %-8s %8.1f %8.1f" $from $to {*}$slack]
    }
    close $file
    exit
}

# --------------------------------------------------------------------------
# Latency of a register's clock pin, midway between early and late
# --------------------------------------------------------------------------

proc clock_latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
            return $other
        }
    }
    error "port_clocks: [get_full_name $pin] has no clock pin"
}

proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match SDFH* [get_property $cell ref_name]] &&
            [get_name [lindex [get_property $pin clocks] 0]] eq $clock} {
            lappend found $pin
        }
    }
    return $found
}

# The registers that the ports of a group feed, or that drive them, with
# the worst setup and hold slack of the group's paths
proc port_registers {ports direction} {
    set found {}
    set slack {}
    foreach delay {max min} {
        if {$direction eq "in"} {
            set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 \
                           -endpoint_path_count 1]
        } else {
            set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 100000 \
                           -endpoint_path_count 1]
        }
        lappend slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        set side [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
        foreach pin [lmap path $paths {get_property $path $side}] {
            set clock_pin [clock_pin_of $pin]
            dict set found [get_full_name $clock_pin] $clock_pin
        }
    }
    list [dict values $found] {*}$slack
}

# Clock gates are not registers, and their clock comes earlier
proc only_registers {pins} {
    lmap pin $pins {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set pin
    }
}

proc spread {times} {
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    list $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]
}

# --------------------------------------------------------------------------
# Reference: mean latency of every top register of each clock
# --------------------------------------------------------------------------

set file [open $report w]
puts $file "Port registers of [file join $top 6_final.def], corner $corner, extracted (ps)\n"
puts $file [format "%-10s %-8s %6s %8s %8s %8s %8s %8s %8s %8s %6s" \
                group clock count min mean max skew offset setup hold gates]

set reference {}
foreach clock {clk reg_clk} {
    set times [lmap pin [register_clock_pins $clock] {clock_latency $pin}]
    lassign [spread $times] least mean most skew
    dict set reference $clock $mean
    puts $file [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s %8s %6s" \
                    all $clock [llength $times] $least $mean $most $skew - - - -]
}

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------

set groups [list \
    llr        clk     in  [get_ports llr_*] \
    dec        clk     out [get_ports dec_*] \
    reg_in     reg_clk in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}] \
    reg_out    reg_clk out [get_ports {reg_ack reg_rdata*}]]

foreach {name clock direction ports} $groups {
    lassign [port_registers $ports $direction] pins setup hold
    set registers [only_registers $pins]
    set gates [expr {[llength $pins] - [llength $registers]}]
    set pins $registers
    set times [lmap pin $pins {clock_latency $pin}]
    lassign [spread $times] least mean most skew
    set offset [expr {max(abs($least - [dict get $reference $clock]), abs($most - [dict get $reference $clock]))}]
    puts $file [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d" \
                    $name $clock [llength $pins] $least $mean $most $skew $offset $setup $hold $gates]
}
puts $file "\noffset: largest distance of a port register from the mean of all the clock's registers"
puts $file "setup, hold: worst slack of the group's port paths in the functional mode, clock gates included"
puts $file "gates: clock gate enables among the group's endpoints, left out of the latency"

# --------------------------------------------------------------------------
# The top's own scan chains
# --------------------------------------------------------------------------

set block [ord::get_db_block]
puts $file "\n[format "%-14s %-8s %s" input clock flops]"
foreach input {scan_in[48] scan_in[49] scan_in[50]} {
    set flops [scan_chain_flops $block $input]
    set clocks [lsort -unique [lmap flop $flops {scan_clock_of $flop}]]
    puts $file [format "%-14s %-8s %d" $input [join $clocks ,] [llength $flops]]
}
close $file
