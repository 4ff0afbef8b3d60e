# ==========================================================================
# handoff.tcl : the routed top's timing view and abstract
# ==========================================================================

# BUILD is the hand-off folder and TOP_BUILD the top's build. One session
# a corner, as for the partition's views.

source [file join [file dirname [info script]] common.tcl]

set source $::env(TOP_BUILD)

# The partition's sign-off views and both levels' parasitics are those
# extracted from the DEF as the sign-off extracts them
set views      [file join $::env(PART_BUILD) views]
set block_lefs [list [file join $views ldpc_part.lef]]
set block_libs [list [file join $views ldpc_part_$corner.lib]]

read_libraries
read_db [file join $source 6_final.odb]
read_spef [file join $source 6_final.rc.spef]

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------

# The constraints drive every input through a buffer, and
# write_timing_model would count the clock port's one into every arc. The
# command is set aside while they are read, so that the PHY times its own
# drivers.
set clock_tree_built 1
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    [file join $build ${top_module}_$corner.lib]

if {$corner ne "slow"} {
    exit
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# The M8 straps are made supply pins beside the M9 ones, and the mesh's
# wires and vias on M8 and M9 are removed from this session's database.
# The abstract would otherwise close both layers over the die.
set block [ord::get_db_block]
set upper {M8 M9}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] in $upper} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M8"} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
            }
            if {[$layer getName] in $upper} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

# M1 to M7 closed, signal pins open
write_abstract_lef -bloat_occupied_layers [file join $build $top_module.lef]
