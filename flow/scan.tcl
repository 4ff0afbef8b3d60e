# ==========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==========================================================================

# The kit's scan flop SDFHx* has only QN, as DFFHQNx* does, so a swap keeps
# D, CLK and QN and adds SE and SI. Chains therefore invert their data.

proc scan_swap {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $block $scan_enable]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
            continue
        }
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} {
            error "no scan twin for $master"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        [$new findITerm SE] connect $enable
        incr swapped
    }

    set plain 0
    foreach inst [$block getInsts] {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} {
            incr plain
        }
    }
    if {$plain} {
        error "$plain flops have no scan twin"
    }
    global_connect
    puts "scan: swapped $swapped flops for scan flops"
    return $swapped
}

# The clock port that drives a flop, traced back through buffers,
# inverters and clock gates.
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "[$inst getName]: clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "[$inst getName]: cannot trace its clock through [$cell getName]"
        }
        set net [$input getNet]
    }
    error "[$inst getName]: clock path too deep"
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in a column of the die: down its west half and up its east
# half, in rows of the given height that alternate direction, so that a
# chain starts and ends near the north edge.
proc scan_column_order {flops row_height} {
    set points [lmap inst $flops {concat [scan_center $inst] [list $inst]}]
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]

    set order {}
    foreach side [list $west $east] direction {down up} {
        set rows {}
        foreach point $side {
            lassign $point x y inst
            dict lappend rows [expr {$y / $row_height}] $point
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set keys [lreverse $keys]
        }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            foreach point $row {
                lappend order [lindex $point 2]
            }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# Stitches the flops of each clock into its chains. chains is a list of
# {clock scan_in_ports scan_out_ports}; the flops of a clock are cut by x
# into as many columns as the clock has chains.
proc scan_stitch {chains max_length} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set row_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
            dict lappend by_clock [scan_clock_of $inst] $inst
        }
    }

    set report {}
    foreach {clock inputs outputs} $chains {
        if {![dict exists $by_clock $clock]} {
            error "scan: no flops on clock $clock"
        }
        set flops [dict get $by_clock $clock]
        dict unset by_clock $clock
        set count [llength $inputs]
        set total [llength $flops]
        if {$total > $count * $max_length} {
            error "scan: $total flops on $clock do not fit $count chains of $max_length"
        }

        set flops [lsort -integer -index 0 [lmap inst $flops {concat [scan_center $inst] [list $inst]}]]
        set from 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set to [expr {($chain + 1) * $total / $count}]
            set column [lmap point [lrange $flops $from [expr {$to - 1}]] {lindex $point 2}]
            set from $to
            set order [scan_column_order $column $row_height]
            set order [scan_avoid_sync_end $order]

            set previous [scan_port_net $block [lindex $inputs $chain]]
            foreach inst $order {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set previous [scan_output_net $block $inst]
            }
            scan_drive_port $block [lindex $outputs $chain] $previous
            lappend report [list [lindex $inputs $chain] [lindex $outputs $chain] $clock [llength $order]]
        }
    }
    if {[dict size $by_clock]} {
        error "scan: flops on clocks that have no chain: [dict keys $by_clock]"
    }
    return $report
}

# A chain must not end on a synchronizer's first stage
proc scan_avoid_sync_end {order} {
    set last [lindex $order end]
    if {[regexp {stage1} [$last getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    return $order
}

# The net on a flop's QN, made if the output drives nothing
proc scan_output_net {block inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
    }
    return $net
}

# Puts the chain's last net on a scan output port, in place of the tie
# that the RTL left there.
proc scan_drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [llength [$old getBTerms]]
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

# The net on a port, made if the RTL left the port unread
proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# --------------------------------------------------------------------------
# Chains ordered again behind the clock tree
# --------------------------------------------------------------------------

# SI pins reached from a net through buffers and inverters, each with the
# number of inversions on its way
proc scan_next_inputs {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $iterm $inversions]
            } elseif {[regexp {^BUF} $master]} {
                lappend nets [[$inst findITerm Y] getNet] $inversions
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            }
        }
    }
    return $found
}

# The flops of the chain from a scan input port, in order. Every link must
# invert an even number of times, so that a direct link keeps the data.
proc scan_chain_flops {block input} {
    set net [[$block findBTerm $input] getNet]
    set flops {}
    while {1} {
        set inputs [scan_next_inputs $net]
        if {![llength $inputs]} {
            return $flops
        }
        if {[llength $inputs] > 1} {
            error "scan: [$net getName] feeds [llength $inputs] scan inputs"
        }
        lassign [lindex $inputs 0] iterm inversions
        set flop [$iterm getInst]
        if {$inversions % 2} {
            error "scan: the link into [$flop getName] inverts"
        }
        if {$flop in $flops} {
            error "scan: the chain from $input loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
}

# Takes out the buffers and inverters that a new order leaves without
# loads, and those before them that feed nothing else
proc scan_remove_idle_buffers {block buffers} {
    while {[llength $buffers]} {
        set buffers [lassign $buffers inst]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        if {$input eq "NULL" || [llength [$input getBTerms]]} {
            continue
        }
        set loads 0
        foreach iterm [$input getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set driver [$input getFirstOutput]
        if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            lappend buffers [$driver getInst]
        }
    }
}

# Each chain keeps its flops, its first input and its last flop, and the
# flops of one clock net follow each other, in the order in which the old
# chain met that net first. A link between two leaves of the tree needs a
# hold buffer, where one within a leaf does not.
proc scan_order_by_leaf {chains} {
    set block [ord::get_db_block]
    set report {}
    foreach {clock inputs outputs} $chains {
        foreach input $inputs output $outputs {
            set flops [scan_chain_flops $block $input]
            set last [lindex $flops end]
            set groups {}
            foreach flop [lrange $flops 0 end-1] {
                dict lappend groups [[$flop findITerm CLK] getNet] $flop
            }
            set order [concat {*}[dict values $groups] [list $last]]

            # The cells that fed the old links
            set head [[[lindex $flops 0] findITerm SI] getNet]
            set cells {}
            foreach flop [lrange $flops 1 end] {
                set driver [[[$flop findITerm SI] getNet] getFirstOutput]
                if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
                    lappend cells [$driver getInst]
                }
            }

            set previous $head
            foreach flop $order {
                set si [$flop findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
            scan_remove_idle_buffers $block $cells

            set changes 0
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
                    incr changes
                }
            }
            lappend report [list $input $output [llength $order] [dict size $groups] $changes]
        }
    }
    return $report
}
