# ==========================================================================
# endpoint_classes.tcl : failing setup endpoints grouped by class
# ==========================================================================

# report_endpoint_classes FILE CORNER [TITLE]: the endpoints that miss
# setup at one corner, grouped by the unit of their start and end points,
# with count, worst and total negative slack, and the worst path of each
# group. A unit is the first part of a register's name (u_check, u_post,
# ...), a port's name without its index, or, in a flat netlist, the
# partition's unit under its instance (ldpc_part/u_check).

proc endpoint_unit {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[.*$} $name {} name
        return "port $name"
    }
    set prefix ""
    if {[regexp {^(u_part[0-9]+)/(.*)$} $name -> instance rest]} {
        set prefix "ldpc_part/"
        set name $rest
    }
    regsub {/[^/]*$} $name {} name
    regsub {[.\[].*$} $name {} name
    regsub {\$.*$} $name {} name
    return "$prefix$name"
}

proc report_endpoint_classes {file corner {title ""}} {
    set ends [find_timing_paths -path_delay max -scenes $corner -slack_max 0.0 \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set classes [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        set key "[endpoint_unit [get_property $end startpoint]] -> [endpoint_unit [get_property $end endpoint]]"
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 1e9 0.0 {}]
        }
        lassign [dict get $classes $key] count worst total path
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            set worst $slack
            set path $end
        }
        dict set classes $key [list $count $worst $total $path]
    }
    set channel [open $file w]
    puts $channel "Failing setup endpoints by class at corner $corner$title (ps)\n"
    puts $channel [format "%-58s %6s %8s %10s" "start unit -> end unit" count wns tns]
    set rows [lsort -real -index 2 [lmap key [dict keys $classes] {concat [list $key] [dict get $classes $key]}]]
    set all 0
    foreach row $rows {
        lassign $row key count worst total path
        incr all $count
        puts $channel [format "%-58s %6d %8.1f %10.1f" $key $count $worst $total]
    }
    puts $channel [format "%-58s %6d" "all classes" $all]
    foreach row $rows {
        lassign $row key count worst total path
        puts $channel "\n==== worst path of $key\n"
        close $channel
        report_checks -path_delay max -scenes $corner -from [get_property $path startpoint] \
            -to [get_property $path endpoint] -format full_clock_expanded -fields {fanout} -digits 1 >> $file
        set channel [open $file a]
    }
    close $channel
}
