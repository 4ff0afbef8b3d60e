# ==========================================================================
# flat_references.tcl : port budget registers of a level, one corner
# ==========================================================================

# The make flow gives LEVEL, BUILD (the level's build folder), PART_BUILD
# and CORNER; REFERENCE_OUT may name the file written, which the hand-off
# views use. The level is read in OpenROAD from its DEF, with the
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

set views [expr {$level eq "ldpc_top" ? [list [file join $::env(PART_BUILD) views ldpc_part_$corner.lib]] : {}}]
set spef  [file join $build 6_final.rc.spef]
foreach file [list [file join $build 6_final.def] {*}$views $spef $sdc_func] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $ram_lib
foreach view $views { read_liberty $view }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $ram_lef
foreach lef $block_lefs { read_lef $lef }
read_def [file join $build 6_final.def]
read_spef $spef

set clock_tree_built 1
read_sdc $sdc_func

set out [expr {[info exists ::env(REFERENCE_OUT)] && $::env(REFERENCE_OUT) ne "" ?
               $::env(REFERENCE_OUT) : [file join $build reports 6_final.$corner.reference]}]
set reference [open $out w]
foreach clock [dict get {ldpc_top {clk reg_clk} ldpc_part clk} $level] {
    set budget [at_mean_arrival $clock]
    set index [lsearch -exact $budget -reference_pin]
    if {$index < 0} {
        fail "no reference register for $clock"
    }
    set register [get_full_name [lindex $budget [expr {$index + 1}]]]
    if {$level eq "ldpc_top" && [string match u_part* $register]} {
        fail "reference register $register of $clock lies inside a partition"
    }
    puts $reference "$clock $register"
}
close $reference
puts "flat_references: [read [set channel [open $out]]][close $channel]"
