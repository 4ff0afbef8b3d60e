# ==========================================================================
# readme_picture.tcl : small picture of the placed top for the README
# ==========================================================================

set build    $::env(BUILD)
set part     $::env(PART_BUILD)
set out      $::env(PICTURE)
set platform [file join $::env(FLOW_HOME) platforms asap7]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_64x28.lef]
read_lef [file join $part abstract ldpc_part.lef]
read_def [file join $build 3_place.def]

# Supply wiring hides the cells at this scale
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 0.8 $out
