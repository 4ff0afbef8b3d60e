# ==========================================================================
# picture.tcl : pictures of a level from the DEF of a stage
# ==========================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set platform [file join $::env(FLOW_HOME) platforms asap7]

read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram7_64x28.lef]
if {$level eq "ldpc_top"} {
    read_lef [file join $::env(PART_BUILD) abstract ldpc_part.lef]
}
read_def [file join $build $stage.def]

save_image -resolution 0.2 [file join $build reports ${stage}_grid.png]

# A small one for the documents, at 0.4 um a pixel
save_image -resolution 0.4 [file join $build reports ${stage}_small.png]

# The cells alone, without the supply wiring over them
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.2 [file join $build reports $stage.png]
