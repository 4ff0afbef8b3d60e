# ==========================================================================
# pdn_top.tcl : top power grid, M8/M9 mesh over the partitions' M6 pins
# ==========================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own cells: M1 and M2 rails and M5/M6 straps, then M7 straps
# and the M8/M9 mesh over the whole die, supply pins on M9. The M2 rails
# give each rail via its M2 end cap, as in the partition; a bare M1 to M5
# stack breaks the deck's V1 corner spacing beside the router's vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.800 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# The deck wants V6 and V8 cuts further apart than pdngen packs them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: M7 straps onto their M6 supply pins, at the pins' own pitch.
# The offset puts a VSS and VDD pair on either side of each partition's
# middle, where the drop analysis feeds the partition's current into its
# M6 straps; with the core's 10.8 um straps the last 4 um of M6 to that
# point dropped 12 mV of the 21 mV (run D5).
define_pdn_grid -name parts -voltage_domains CORE -macro -cells ldpc_part \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid parts -layer M7 -width 0.544 -spacing 0.128 -pitch 5.400 -offset 2.364
add_pdn_connect -grid parts -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid parts -layers {M7 M8}

pdngen
