# ==========================================================================
# macros_ldpc_part.tcl : memory column along the partition's west edge
# ==========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Macro instances by their wrapper's name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != [llength $macro_order]} {
    error "found [llength $macros] macros, the floorplan places [llength $macro_order]"
}

proc find_macro {macros wrapper} {
    set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] "(^|\[./\])$wrapper\[./\]"]
    if {[llength $found] != 1} {
        error "macro of $wrapper: found [llength $found]"
    }
    return $found
}

# The first macro's top lies near the core's top edge. Its bottom is a
# multiple of 2.16 um, where rows (0.27) meet M4 tracks (0.048 from 0.012),
# so that the macro's M4 pins, 0.108 um above a multiple of 0.048 in the
# LEF, lie on tracks; the pitch keeps the others there.
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set track_grid   2.160
set first_bottom [expr {floor(($core_top - $macro_height) / $track_grid) * $track_grid}]

# Each macro's halo is a placement blockage too, since the cut rows bind
# only the legalizer and not global placement
lassign $macro_halo halo_x halo_y
set index 0
foreach wrapper $macro_order {
    set name [find_macro $macros $wrapper]
    set bottom [expr {$first_bottom - $index * $macro_pitch}]
    place_macro -macro_name $name -location [list $core_left $bottom] -orientation $macro_orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    create_blockage -region [list $core_left [expr {$bottom - $halo_y}] \
                                  [expr {$core_left + $macro_width + $halo_x}] \
                                  [expr {$bottom + $macro_height + $halo_y}]]
    incr index
}
set column_bottom [expr {$first_bottom - ($index - 1) * $macro_pitch}]

# Room for the hold buffers of the macro inputs, east of the row-end caps
set cap_width  [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set strip_left [expr {$core_left + $macro_width + $halo_x + 2 * $cap_width}]
create_blockage -region [list $strip_left $column_bottom \
                              [expr {$strip_left + $hold_strip_width}] [expr {$first_bottom + $macro_height}]] \
    -max_density $hold_strip_density
