# ==========================================================================
# scan_netlist.tcl : Verilog netlist of a placed or routed DEF
# ==========================================================================

# NETLIST_DEF names the DEF, NETLIST_OUT the Verilog to write, and
# NETLIST_LEFS any LEF beyond the kit's (a hardened block's abstract).

set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit_lef  [file join $platform lef]

foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef] {
    read_lef [file join $kit_lef $lef]
}
if {[info exists ::env(NETLIST_LEFS)]} {
    foreach lef $::env(NETLIST_LEFS) {
        read_lef $lef
    }
}
read_def $::env(NETLIST_DEF)

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
