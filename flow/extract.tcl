# ==========================================================================
# extract.tcl : parasitics of a routed level from its DEF
# ==========================================================================

# Run in OpenROAD, whose extractor the sign-off uses: the router's own
# extraction of the same layout read up to 18% apart on the top's clock
# nets and moved a shift-mode hold path by 12.6 ps (runs/views_flat.rst).

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $ram_lef
foreach lef $block_lefs { read_lef $lef }
read_def [file join $build 6_final.def]

# Cut resistances
# The kit gives them in kilo-ohms for the placer's estimates; the
# extractor reads ohms from the cut layers, which its LEF leaves at zero.
set channel [open [file join $platform setRC.tcl]]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilo_ohms]} {
        [[ord::get_db_tech] findLayer $name] setResistance [expr {$kilo_ohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts != 8} {
    puts "extract: error: $cuts cut resistances in the kit's settings, not 8"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef [file join $build 6_final.rc.spef]
