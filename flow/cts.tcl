# ==========================================================================
# cts.tcl : clock tree, timing repair at two corners
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock_report.tcl]
source [file join $flow_dir scan.tcl]

read_libraries $repair_corners
read_db [file join $build 3_place.odb]
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_route_layer-$max_route_layer
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The SRAMs' clock pins leave the root net while the tree is built, or the
# builder puts them on a macro tree of their own that runs far ahead of the
# registers' tree
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm $macro_clock_pin]
        lappend macro_clocks $inst [$pin getNet]
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of
# the nearest register that the tree drives without a clock gate between.
# Its 25 fF clock pin on a shared leaf would come 130 ps late, and a level
# higher its buffers load the trunk and skew the registers below it.
proc ungated_leaf_driver {iterm root} {
    set net [$iterm getNet]
    set leaf ""
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return $leaf
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
            return ""
        }
        if {$leaf eq ""} {
            set leaf $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set parents {}
foreach {inst root} $macro_clocks {
    set pin [$inst findITerm $macro_clock_pin]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set ranked {}
    foreach register $registers {
        lassign [$register getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
    }
    set leaf ""
    foreach entry [lsort -integer -index 0 $ranked] {
        set leaf [ungated_leaf_driver [[lindex $entry 1] findITerm CLK] $root]
        if {$leaf ne ""} {
            break
        }
    }
    if {$leaf eq ""} {
        error "[$inst getName]: no ungated leaf of the clock tree"
    }
    set parent [[$leaf findITerm A] getNet]
    $pin connect $parent
    set name [string map {. _} [$inst getName]]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
        -location [list [expr {double($pin_x) / $dbu + 1.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_$name -net_name clknet_$name
    puts "cts: [$inst getName] clocked beside [$leaf getName] from [$parent getName]"
    dict set parents [[$parent getFirstOutput] getInst] 1
}

# The new buffers load the drivers above them, which the builder sized for
# their leaves alone; those drivers take the root's size, or the registers
# below them come 20 ps late
set root_master [[ord::get_db] findMaster $cts_root_buffer]
foreach driver [dict keys $parents] {
    puts "cts: [$driver getName] from [[$driver getMaster] getName] to $cts_root_buffer"
    $driver swapMaster $root_master
}

# --------------------------------------------------------------------------
# Scan chains in the order of the tree's leaves
# --------------------------------------------------------------------------

set file [open [file join $build reports scan_order.rpt] w]
puts $file [format "%-14s %-14s %8s %8s %12s" input output flops leaves leaf_changes]
foreach chain [scan_order_by_leaf $scan_chains] {
    puts $file [format "%-14s %-14s %8d %8d %12d" {*}$chain]
}
close $file

# --------------------------------------------------------------------------
# Timing repair on the built tree
# --------------------------------------------------------------------------

# The port budgets now count from the registers' mean clock arrival
set clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Scan shift paths get their hold repair with the enable free; setup on
# them is met many times over at 100 MHz. The enable's own tree and the
# hold buffers are then held to the slew limits.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]

detailed_placement
check_placement

write_db [file join $build 4_cts.odb]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_cts
report_corner_summary 4_cts $repair_corners
report_clock_tree 4_cts $repair_corners
