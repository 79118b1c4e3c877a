# FINAL REVISION: START FROM THE BASE'S FLOORPLAN
# The final top's netlist is laid over the base top's floorplan, as taken from the base's routed DEF:
# die, rows and tracks, every pin's shape and place, every slice's place and orientation, and every
# tap cell. Nothing is derived again, and the pin stage keeps these pins; the grid stage that follows
# is the base's own.
source [file join [file dirname [info script]] load.tcl]
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $::env(TOP_SYNTH)
link_design pme_top
read_sdc $::env(TOP_SDC)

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
set_routing_layers -signal M2-M7 -clock M4-M7

# The base's core is its die, and a DEF carries no core: set it.
set die [$block getDieArea]
$block setCoreArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Every slice and every pin must have come with a place.
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice"} {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            error "final_start: slice [$inst getName] was not placed from the base"
        }
        $inst setPlacementStatus FIRM
        incr slices
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { lappend unplaced [$bterm getName] }
}
if {$slices != 8 || [llength $unplaced] > 0} {
    error "final_start: $slices slices placed of 8; pins without a place: [lrange $unplaced 0 9]"
}
set core [$block getCoreArea]
puts [format "final_start: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f, %d slices, %d pins, %d taps from the base" \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] [ord::dbu_to_microns [$core xMin]] \
    [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]] \
    $slices [llength [$block getBTerms]] [llength $base_taps]]
save_stage 1_floorplan
