# FINAL REVISION: START FROM THE BASE'S FLOORPLAN
# The final slice's netlist is laid over the base slice's floorplan, as taken from the base's routed
# DEF: die, rows and tracks, every pin's shape and place, every SRAM's place and orientation, and
# every tap cell. Nothing is derived again. The grid stage that follows is the base's own.
source flow/slice/load.tcl
read_verilog $::env(SLICE_SYNTH)
link_design pme_slice
read_sdc $::env(SLICE_SDC)

read_def -floorplan_initialize $::env(BASE_FLOORPLAN_DEF)
source $::env(BASE_FLOORPLAN_TAPS)
set block [ord::get_db_block]
set orients {N R0 S R180 FN MY FS MX}
set statuses {PLACED PLACED FIXED FIRM FIRM FIRM}
foreach tap $base_taps {
    lassign $tap name master x y orient status
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus [dict get $statuses $status]
}

# The committed outline is the base's: the die must be that outline's, and every SRAM and pin placed.
source flow/slice/outline.tcl
set die [$block getDieArea]
set die_now [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach a $die_now b $die_area {
    if {abs($a - $b) > 1e-6} { error "final_start: die $die_now is not the committed outline's $die_area" }
}
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            error "final_start: SRAM [$inst getName] was not placed from the base"
        }
        $inst setPlacementStatus FIRM
        incr srams
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {$srams != 20 || [llength $unplaced] > 0} {
    error "final_start: $srams SRAMs placed of 20; pins without a place: [lrange $unplaced 0 9]"
}
# A DEF carries no core: take the committed outline's.
lassign $core_area core_lx core_ly core_ux core_uy
$block setCoreArea [odb::Rect [ord::microns_to_dbu $core_lx] [ord::microns_to_dbu $core_ly] \
    [ord::microns_to_dbu $core_ux] [ord::microns_to_dbu $core_uy]]
set core [$block getCoreArea]
puts [format "final_start: die %s, core %.3f %.3f %.3f %.3f, %d SRAMs, %d pins, %d taps from the base" $die_now \
    [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] \
    [ord::dbu_to_microns [$core yMax]] $srams [llength [$block getBTerms]] [llength $base_taps]]
write_db $build/floorplan.odb
