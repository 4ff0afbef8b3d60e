# ==========================================================================
# flat_references.tcl : port budget registers for flat timing, one corner
# ==========================================================================

# The make flow gives LEVEL, BUILD (the top's build folder), PART_BUILD
# and CORNER. The top is read in OpenROAD from its DEF, with the
# partition's sign-off views and the parasitics extracted from the DEF, one
# corner loaded, so that the budget helper picks the registers that the
# sign-off picks at that corner. In the router the budget helper leaves
# the partitions and memories out of the mean, and on release 1.0's top it
# picked another register at SS.

source [file join [file dirname [info script]] .. flow common.tcl]

proc fail {message} {
    puts "flat_references: error: $message"
    exit 1
}

set view [file join $::env(PART_BUILD) views ldpc_part_$corner.lib]
set spef [file join $build 6_final.rc.spef]
foreach file [list [file join $build 6_final.def] $view $spef $sdc_func] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $ram_lib
read_liberty $view
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $ram_lef
foreach lef $block_lefs { read_lef $lef }
read_def [file join $build 6_final.def]
read_spef $spef

set clock_tree_built 1
read_sdc $sdc_func

set out [file join $build reports 6_final.$corner.reference]
set reference [open $out w]
foreach clock {clk reg_clk} {
    set budget [at_mean_arrival $clock]
    set index [lsearch -exact $budget -reference_pin]
    if {$index < 0} {
        fail "no reference register for $clock"
    }
    set register [get_full_name [lindex $budget [expr {$index + 1}]]]
    if {[string match u_part* $register]} {
        fail "reference register $register of $clock lies inside a partition"
    }
    puts $reference "$clock $register"
}
close $reference
puts "flat_references: [read [set channel [open $out]]][close $channel]"
