# ==========================================================================
# picture.tcl : pictures of a placed level from its DEF
# ==========================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set platform [file join $::env(FLOW_HOME) platforms asap7]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_64x28.lef]
if {$level eq "ldpc_top"} {
    read_lef [file join $::env(PART_BUILD) abstract ldpc_part.lef]
}
read_def [file join $build 3_place.def]

save_image -resolution 0.2 [file join $build reports 3_place_grid.png]

# The cells alone, without the supply wiring over them
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.2 [file join $build reports 3_place.png]
