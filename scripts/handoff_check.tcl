# ==========================================================================
# handoff_check.tcl : hand-off views of one level read back
# ==========================================================================

# BUILD is the hand-off folder and LEVEL the level whose views are read,
# with the kit and nothing else. Each item prints PASS or FAIL, and any
# failure or missing view ends the session with exit status 1.

source [file join [file dirname [info script]] .. flow common.tcl]

set folder  $build
set corners {slow typical fast}
set modes   {func shift}
set failures 0
set report [open [file join $folder reports handoff_check_$level.rpt] w]

proc verdict {line} {
    global report
    puts $line
    puts $report $line
}

proc check {item ok {detail ""}} {
    global failures
    if {$ok} {
        verdict "PASS  $item"
    } else {
        verdict "FAIL  $item: $detail"
        incr failures
    }
}

proc finish {} {
    global failures report level
    verdict "handoff_check: $level: $failures failures"
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# Warnings and errors of a read
proc messages_of {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    set found [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text]
    if {$failed} {
        lappend found "error: $message"
    }
    return $found
}

proc view {name} {
    global folder
    file join $folder $name
}

proc signal_pins {master} {
    lsort [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
}

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

set files [list $level.lef $level.v ${level}_rcx_typical.spef]
foreach corner $corners {
    lappend files ${level}_$corner.lib
    foreach mode $modes {
        lappend files ${level}_${mode}_$corner.sdc
    }
}

# The top's session also reads the partition's abstract and timing views
if {$level eq "ldpc_top"} {
    lappend files ldpc_top.gds pin_order.csv notes.rst ldpc_part.lef
    foreach corner $corners {
        lappend files ldpc_part_$corner.lib
    }
}

set missing {}
foreach name $files {
    if {![file isfile [view $name]] || [file size [view $name]] == 0} {
        lappend missing $name
    }
}
check "views present ([llength $files])" [expr {![llength $missing]}] "missing or empty: [join $missing {, }]"
if {[llength $missing]} {
    finish
}

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# HEADER and ENDLIB records
if {$level eq "ldpc_top"} {
    set stream [open [view ldpc_top.gds] rb]
    set head [read $stream 4]
    seek $stream -4 end
    set tail [read $stream 4]
    close $stream
    check "ldpc_top.gds: HEADER to ENDLIB" [expr {$head eq "\x00\x06\x00\x02" && $tail eq "\x00\x04\x04\x00"}] \
        "the stream is cut short or is not GDSII"
}

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $ram_lef

set db [ord::get_db]
set abstracts [expr {$level eq "ldpc_top" ? {ldpc_part ldpc_top} : {ldpc_part}}]
foreach name $abstracts {
    set found [messages_of [list read_lef [view $name.lef]]]
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        lappend found "no macro $name"
    }
    check "$name.lef: reads" [expr {![llength $found]}] [join $found "; "]
    if {$master eq "NULL"} {
        finish
    }
    check "$name.lef: class BLOCK" [expr {[$master getType] eq "BLOCK"}] [$master getType]
}
set master [$db findMaster $level]

if {$level eq "ldpc_top"} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set dbu    [[$db getTech] getDbUnitsPerMicron]
    check [format "ldpc_top.lef: outline %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] \
        [expr {$width > 0 && $height > 0}] "no outline"

    # Signal pins on the north edge, supply pins on M8 and M9
    set off_edge {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name  [$mterm getName]
        set boxes [concat {*}[lmap pin [$mterm getMPins] {$pin getGeometry}]]
        if {[$mterm getSigType] in {POWER GROUND}} {
            set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
            check "ldpc_top.lef: $name on M8 and M9" [expr {$layers eq {M8 M9}}] "layers $layers"
            lappend supplies $name
            continue
        }
        foreach box $boxes {
            if {[$box yMax] != $height} {
                lappend off_edge $name
            }
        }
    }
    check "ldpc_top.lef: VDD and VSS pins" [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins: $supplies"
    set pins [signal_pins $master]
    check "ldpc_top.lef: [llength $pins] signal pins on the north edge" \
        [expr {[llength $pins] && ![llength $off_edge]}] "off the edge: [lrange [lsort -unique $off_edge] 0 9]"

    # Blockages of M1 to M7 only
    set closed {}
    set partial {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend closed [$layer getName]
        } else {
            lappend partial [$layer getName]
        }
    }
    set closed [lsort -unique $closed]
    check "ldpc_top.lef: M1 to M7 closed, M8 and M9 open" \
        [expr {$closed eq {M1 M2 M3 M4 M5 M6 M7} && ![llength $partial]}] \
        "closed: $closed, partly blocked: [lsort -unique $partial]"

    # Pin order against the abstract
    set order [open [view pin_order.csv]]
    set unknown {}
    foreach line [lrange [split [string trim [read $order]] \n] 1 end] {
        set pin [lindex [split $line ,] 0]
        if {$pin ni $pins} {
            lappend unknown $pin
        }
    }
    close $order
    check "pin_order.csv: pins of ldpc_top.lef" [expr {![llength $unknown]}] "unknown pins: $unknown"
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

# Views of each corner
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $ram_lib
    if {$level eq "ldpc_top"} {
        read_liberty -corner $corner [view ldpc_part_$corner.lib]
    }

    set name ${level}_$corner.lib
    set found [messages_of [list read_liberty -corner $corner [view $name]]]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
        lappend found "no cell $level"
    }
    check "$name: reads" [expr {![llength $found]}] [join $found "; "]
    if {[llength $cell]} {
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
        check "$name: pins of $level.lef" [expr {$lib_pins eq [signal_pins $master]}] \
            "[llength $lib_pins] pins against [llength [signal_pins $master]]"
    }
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

read_verilog [view $level.v]
set found [messages_of [list link_design $level]]
set errors [lsearch -all -inline $found {*ERROR*}]
check "$level.v: links" [expr {![llength $errors]}] [join $errors "; "]
if {[llength $errors]} {
    finish
}

# Fill and taps carry no timing
set block [ord::get_db_block]
set untimed {}
set counts {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set name [$cell getName]
    dict incr counts $name
    if {[$cell getType] ni {CORE_SPACER CORE_WELLTAP} && ![llength [get_lib_cells -quiet */$name]]} {
        dict incr untimed $name
    }
}
check "$level.v: every cell has a timing view" [expr {![dict size $untimed]}] "without Liberty: $untimed"

lassign [dict get {ldpc_top {ldpc_part 8} ldpc_part {fakeram7_64x28 13}} $level] macro expected
set placed [expr {[dict exists $counts $macro] ? [dict get $counts $macro] : 0}]
check "$level.v: $expected instances of $macro" [expr {$placed == $expected}] "$placed found"

set scan 0
set plain 0
dict for {name count} $counts {
    if {[string match SDF* $name]} {
        incr scan $count
    } elseif {[string match DFF* $name]} {
        incr plain $count
    }
}
check "$level.v: $scan scan flops, no other flop" [expr {$scan > 0 && $plain == 0}] "$plain flops without scan"

set ports [lsort [lmap port [$block getBTerms] {
    expr {[$port getSigType] in {POWER GROUND} ? [continue] : [$port getName]}
}]]
check "$level.v: ports of $level.lef" [expr {$ports eq [signal_pins $master]}] \
    "[llength $ports] ports against [llength [signal_pins $master]] pins"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

set name ${level}_rcx_typical.spef
set found [messages_of [list read_spef [view $name]]]
check "$name: reads" [expr {![llength $found]}] [join [lrange $found 0 4] "; "]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    check "$name: annotation report" 0 "no count of unannotated drivers"
} else {
    # A driver whose net reaches nothing has no wire to annotate
    set open {}
    foreach pin [split $annotation \n] {
        set pin [string trim $pin]
        if {$pin eq "" || [string match Found* $pin]} {
            continue
        }
        # A top-level input port stands for its own driver
        set driver [get_pins -quiet $pin]
        if {![llength $driver]} {
            set driver [get_ports -quiet $pin]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend open $pin
        }
    }
    check "$name: every driver with a load annotated ([expr {$count - [llength $open]}] drive nothing)" \
        [expr {![llength $open]}] "[llength $open] unannotated: [lrange $open 0 4]"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Linking again clears the last file's constraints
set clocks [dict get {ldpc_top 2 ldpc_part 1} $level]
foreach mode $modes {
    foreach corner $corners {
        set name ${level}_${mode}_$corner.sdc
        link_design $level
        set found [messages_of [list read_sdc [view $name]]]
        check "$name: reads without warnings" [expr {![llength $found]}] [join [lrange $found 0 4] "; "]
        check "$name: defines $clocks clock[expr {$clocks > 1 ? "s" : ""}]" [expr {[llength [all_clocks]] == $clocks}] "[llength [all_clocks]] clocks"
    }
}

finish
