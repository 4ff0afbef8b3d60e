# ==========================================================================
# macros_ldpc_top.tcl : partitions in two rows of four under the band
# ==========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]

set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend parts [$inst getName]
    }
}
if {[lsort $parts] ne [lsort $part_order]} {
    error "partitions found: $parts"
}

set master [[ord::get_db] findMaster ldpc_part]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The upper row abuts the band, the lower row lies on the south margin
set index 0
foreach name $part_order {
    set column [expr {$index % $part_columns}]
    set row    [expr {$index / $part_columns}]
    set x [expr {$edge_margin + $column * ($width + $channel)}]
    set y [expr {$die_top - $band_depth - ($row + 1) * $height - $row * $channel}]
    set steps [expr {$x / $part_grid}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "$name at x $x is off the $part_grid um grid of the partitions"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $part_orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}
