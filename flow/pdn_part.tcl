# ==========================================================================
# pdn_part.tcl : partition power grid, M1/M2 rails and M5/M6 straps
# ==========================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, supply pins on the M6 straps. The M2 rails over the
# M1 rails give each rail via its M2 end cap; a bare M1 to M5 stack breaks
# the deck's V1 corner spacing (V1.S.3) beside the router's vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0.000 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants V5 cuts further apart than pdngen packs them by default
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# Memory macros: M4 supply pins under M5 straps five times as dense as the
# core's, because each macro draws about 3.4 mW
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram7_64x28 \
    -halo {0.27 0.27 0.27 0.27}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
