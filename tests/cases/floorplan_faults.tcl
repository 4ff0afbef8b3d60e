# ==========================================================================
# floorplan_faults.tcl : bad copies of the placed partition
# ==========================================================================

# Each copy carries one fault that the floorplan check must report. The
# placed DEF comes from FAULTS_DESIGN, the copies go to FAULTS_OUT.

set design $::env(FAULTS_DESIGN)
set out    $::env(FAULTS_OUT)
file mkdir $out

set lef $::env(FLOW_HOME)/platforms/asap7/lef
foreach file [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x28.lef] {
    read_lef $lef/$file
}
read_def $design

set db    [ord::get_db]
set block [ord::get_db_block]

set macros {}
set flops  {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match BLOCK* [$master getType]]} {
        lappend macros $inst
    } elseif {[string match SDF* [$master getName]]} {
        lappend flops $inst
    } elseif {[string match CORE* [$master getType]] && ![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}
if {[llength $macros] == 0 || [llength $flops] < 3 || [llength $cells] == 0} {
    error "$design holds no macros, scan flops or logic cells to spoil"
}

proc write_copy {name} {
    write_def [file join $::out $name.def]
    puts "wrote $name.def"
}

# --------------------------------------------------------------------------
# Macro turned back, pins facing west
# --------------------------------------------------------------------------

set macro [lindex $macros 0]
lassign [$macro getLocation] x y
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
write_copy macro_turned
$macro setOrient $orient
$macro setLocation $x $y
$macro setPlacementStatus $status

# --------------------------------------------------------------------------
# Signal pin on the south edge
# --------------------------------------------------------------------------

set bterm [$block findBTerm {load_valid}]
set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set bpin  [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] 0 [$box xMax] [$box getDY]
$bpin setPlacementStatus PLACED
write_copy pin_south
odb::dbBPin_destroy $bpin

# --------------------------------------------------------------------------
# Cell inside a macro's keep-out
# --------------------------------------------------------------------------

set cell [lindex $cells 0]
lassign [$cell getLocation] x y
set box [[lindex $macros end] getBBox]
$cell setLocation [$box xMax] [$box yMin]
write_copy cell_in_halo
$cell setLocation $x $y

# --------------------------------------------------------------------------
# Chain cut in the middle
# --------------------------------------------------------------------------

set flop [lindex $flops [expr {[llength $flops] / 2}]]
set si   [$flop findITerm SI]
set net  [$si getNet]
$si disconnect
write_copy chain_cut
$si connect $net

# --------------------------------------------------------------------------
# Flop without scan
# --------------------------------------------------------------------------

set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] fault_plain_flop]
lassign [[lindex $flops 0] getLocation] x y
$plain setLocation $x $y
$plain setPlacementStatus PLACED
write_copy plain_flop
odb::dbInst_destroy $plain

# --------------------------------------------------------------------------
# Core cut by a fifth, last because its rows are not restored
# --------------------------------------------------------------------------

set core [$block getCoreArea]
set limit [expr {[$core yMax] - [$core dy] / 5}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $limit} {
        odb::dbRow_destroy $row
    }
}
write_copy core_cut
