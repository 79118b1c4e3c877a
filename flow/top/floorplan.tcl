source [file join [file dirname [info script]] load.tcl]

# NETLIST
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_verilog $::env(TOP_SYNTH)
link_design pme_top
read_sdc $::env(TOP_SDC)

# SLICES
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east. The slice number is the
# last number in the instance name.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend slices [list $index $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
    error "expected eight pme_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0 1] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# PLACEMENT GRID
# Slice origins step by 0.432 um, the least multiple of both the site width and the M5 pitch, so every
# copy keeps its M5 pins on the top's tracks; rows are 0.27 um.
set column_step 0.432
set row_height 0.27
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# DIE
set slice_pitch [snap_up [expr {$slice_width + $::env(CHANNEL_WIDTH)}] $column_step]
set channel [expr {$slice_pitch - $slice_width}]
set halo_x [expr {$channel / 2}]
set halo_y $::env(STRIP_HALO)
set margin_x [snap_up $halo_x $column_step]
set margin_y [snap_up $halo_y $row_height]
set south_y $margin_y
set north_y [snap_up [expr {$south_y + $slice_height + $::env(STRIP_HEIGHT)}] $row_height]
set die_width [expr {2 * $margin_x + 3 * $slice_pitch + $slice_width}]
set die_height [snap_up [expr {$north_y + $slice_height + $margin_y}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "die %.3f x %.3f um, slice pitch %.3f um, channel %.3f um, strip %.3f um" \
    $die_width $die_height $slice_pitch $channel [expr {$north_y - $south_y - $slice_height}]]

# SLICE PLACEMENT
# Both rows face the strip with their port edge: the north row upright, the south row mirrored.
foreach entry $slices {
    lassign $entry index inst
    set column [expr {$index % 4}]
    set x [expr {$margin_x + $column * $slice_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The halo fills each channel, so only the strip keeps rows; a 10 um channel is routing space only.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

save_stage 1_floorplan
