# ==========================================================================
# floorplan.tcl : outline, macros, taps, power grid, pins and scan flops
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir pins.tcl]

read_libraries
read_verilog [file join $build synth.v]
link_design $top_module
read_sdc $sdc_func
read_parasitic_settings
set_dont_use $::env(DONT_USE)

# --------------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------------

lassign [level_outline] die_width die_height
lassign $core_margin margin_left margin_bottom margin_right margin_top
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom \
                     [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source [file join $platform openRoad make_tracks.tcl]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

source [file join $flow_dir macros_$level.tcl]

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width
source $pdn_script

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

place_level_pins

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

scan_swap $scan_enable

write_db [file join $build 2_floorplan.odb]
report_design_area > [file join $build reports 2_floorplan.area.rpt]
