# ==========================================================================
# common.tcl : libraries, design and settings shared by every stage
# ==========================================================================

# The make flow gives LEVEL (ldpc_part or ldpc_top), BUILD (its build
# folder) and CORNER (slow, typical or fast; slow by default).

set level    $::env(LEVEL)
set build    $::env(BUILD)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set flow_dir [file dirname [info script]]

source [file join $flow_dir $level.cfg.tcl]

# A speed grade (GRADE, such as 1150 for 1.15 GHz) changes some of the
# level's settings in a file of its own
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} {
    source [file join $flow_dir ${level}_$grade.cfg.tcl]
}

file mkdir [file join $build reports]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

proc corner_libraries {corner} {
    global platform
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set libs {}
    foreach vt {LVT RVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs [file join $platform lib NLDM asap7sc7p5t_${group}_${vt}_${tag}_nldm_$stamp.lib.gz]
        }
        lappend libs [file join $platform lib NLDM asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    return $libs
}
set vt_libs [corner_libraries $corner]

set tech_lef  [file join $platform lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} {file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set ram_lef   [file join $platform lef fakeram7_64x28.lef]
set ram_lib   [file join $platform lib NLDM fakeram7_64x28.lib]

# With corners named, each gets its own Liberty set; the memory's typical
# view stands in at every corner
proc read_libraries {{corners {}}} {
    global tech_lef cell_lefs ram_lef ram_lib vt_libs block_lefs block_libs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $ram_lef
    foreach lef $block_lefs { read_lef $lef }
    if {![llength $corners]} {
        foreach lib $vt_libs { read_liberty $lib }
        read_liberty $ram_lib
        foreach lib $block_libs { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [corner_libraries $name] { read_liberty -corner $name $lib }
        read_liberty -corner $name $ram_lib
    }
}

proc read_parasitic_settings {} {
    global platform
    source [file join $platform setRC.tcl]
}

# --------------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------------

proc report_stage {stage} {
    global build
    set file [file join $build reports $stage.timing.rpt]
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end -digits 1 \
        > [file join $build reports $stage.endpoints.rpt]
    report_design_area > [file join $build reports $stage.area.rpt]
}

# Setup and hold at each corner, for the stage's summary
proc report_corner_summary {stage corners} {
    global build
    set file [open [file join $build reports $stage.summary.rpt] w]
    puts $file [format "%-8s %10s %12s %10s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $corners {
        puts $file [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    puts $file [format "\nfailing setup endpoints %d, hold endpoints %d (ps)" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    close $file
}

# --------------------------------------------------------------------------
# Port budgets on named registers
# --------------------------------------------------------------------------

# The SDC's lines, with each file that it sources from its own folder
# written in its place
proc sdc_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set text [string map [list {[file dirname [info script]]} [list [file normalize [file dirname $path]]]] $text]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+\[file join (\S+) (\S+\.sdc)\]\s*$} $line -> folder name]} {
            lappend lines "# $line" {*}[sdc_lines [file join $folder $name]]
        } else {
            lappend lines $line
        }
    }
    return $lines
}

# A copy of the SDC whose port budgets count from the registers that the
# dict ::references names for each clock, in place of the one that the
# budget helper would pick in this session
proc write_sdc_at_references {sdc out} {
    set anchored 0
    set lines {}
    foreach line [sdc_lines $sdc] {
        lappend lines $line
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
            lappend lines {proc at_mean_arrival {clock} {list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]}}
            incr anchored
        }
    }
    if {$anchored != 1} {
        error "$sdc: found $anchored lines that load the port budget helper, not one"
    }
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
}

# The SDC read with its port budgets on the registers of a reference file
# (a line "clock register" each), which the references step writes
proc read_sdc_at_references {sdc file} {
    global build
    if {![file isfile $file]} {
        error "missing reference file $file"
    }
    set channel [open $file]
    set ::references [read $channel]
    close $channel
    foreach clock {clk reg_clk} {
        if {![dict exists $::references $clock]} {
            error "$file names no reference register for $clock"
        }
    }
    set copy [file join $build reports [file rootname [file tail $file]]_at_references.sdc]
    write_sdc_at_references $sdc $copy
    read_sdc $copy

    # The budget helper, which would propagate the clocks through the built
    # tree, is replaced in the copy
    set_propagated_clock [all_clocks]
}
