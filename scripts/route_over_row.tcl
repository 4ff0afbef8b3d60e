# ==========================================================================
# route_over_row.tcl : M7 tracks and routes over the upper row
# ==========================================================================

# ODB names a top database with global-route guides (5_1_grt.odb).

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]

# A track is lost to a strap when its wire would come closer than the
# layer's spacing
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

# --------------------------------------------------------------------------
# Upper row
# --------------------------------------------------------------------------

set boxes {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set box [[$block findInst $name] getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $boxes u_part0] row_left row_bottom
lassign [dict get $boxes u_part3] - - row_right row_top
set row_middle [expr {($row_bottom + $row_top) / 2}]
set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]

# --------------------------------------------------------------------------
# Supply straps across the row's middle
# --------------------------------------------------------------------------

set straps {}
set strap_area 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
                continue
            }
            set width  [expr {min([$wire xMax], $row_right) - max([$wire xMin], $row_left)}]
            set height [expr {min([$wire yMax], $row_top) - max([$wire yMin], $row_bottom)}]
            if {$width > 0 && $height > 0} {
                set strap_area [expr {$strap_area + double($width) * $height}]
            }
            if {[$wire yMin] <= $row_middle && [$wire yMax] >= $row_middle} {
                lappend straps [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
            }
        }
    }
}
set straps [lsort -integer -index 0 $straps]

proc blocked {x} {
    foreach strap $::straps {
        if {[lindex $strap 0] > $x} {
            return 0
        }
        if {$x < [lindex $strap 1]} {
            return 1
        }
    }
    return 0
}

# --------------------------------------------------------------------------
# Global routes on M7
# --------------------------------------------------------------------------

# Each net counts once for each guide column that crosses the middle
set length 0
set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set columns {}
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne "M7"} {
            continue
        }
        set box [$guide getBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $row_left || $x > $row_right} {
            continue
        }
        set height [expr {min([$box yMax], $row_top) - max([$box yMin], $row_bottom)}]
        if {$height > 0} {
            incr length $height
        }
        if {[$box yMin] <= $row_middle && [$box yMax] >= $row_middle && $x ni $columns} {
            lappend columns $x
            lappend crossings $x
        }
    }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

set all_tracks 0
set all_free 0
foreach {name box} $boxes {
    lassign $box left - right
    set count 0
    set free 0
    foreach x $tracks {
        if {$x >= $left && $x <= $right} {
            incr count
            if {![blocked $x]} {
                incr free
            }
        }
    }
    set routes 0
    foreach x $crossings {
        if {$x >= $left && $x <= $right} {
            incr routes
        }
    }
    puts [format "%-8s tracks %5d  free %5d  routes across %4d  (%.1f%% of free)" \
              $name $count $free $routes [expr {100.0 * $routes / $free}]]
    incr all_tracks $count
    incr all_free $free
}
puts [format "row      tracks %5d  free %5d  routes across %4d  (%.1f%% of free)" \
          $all_tracks $all_free [llength $crossings] [expr {100.0 * [llength $crossings] / $all_free}]]
puts [format "straps   %.1f%% of the tracks, %.1f%% of the area" \
          [expr {100.0 * ($all_tracks - $all_free) / $all_tracks}] \
          [expr {100.0 * $strap_area / (double($row_right - $row_left) * ($row_top - $row_bottom))}]]
puts "guides   [um $length] um of M7 over the row"

# Busiest columns, 10.8 um wide, channels included
set column [expr {round(10.8 * $dbu)}]
set free {}
foreach x $tracks {
    if {$x >= $row_left && $x <= $row_right && ![blocked $x]} {
        dict incr free [expr {($x - $row_left) / $column}]
    }
}
set used {}
foreach x $crossings {
    dict incr used [expr {($x - $row_left) / $column}]
}
set ranked {}
dict for {index count} $free {
    set routes [expr {[dict exists $used $index] ? [dict get $used $index] : 0}]
    lappend ranked [list $index $routes $count [expr {double($routes) / $count}]]
}
foreach entry [lrange [lsort -real -decreasing -index 3 $ranked] 0 2] {
    lassign $entry index routes count share
    set left [expr {$row_left + $index * $column}]
    puts [format "column   x %s to %s um: %d routes on %d free tracks (%.0f%%)" \
              [um $left] [um [expr {$left + $column}]] $routes $count [expr {100.0 * $share}]]
}
