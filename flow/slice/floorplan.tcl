source flow/slice/load.tcl
read_verilog $::env(SLICE_SYNTH)
link_design pme_slice
read_sdc $::env(SLICE_SDC)

# DIE AND CORE
source flow/slice/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
lassign $core_area core_lx core_ly core_ux core_uy

# SRAM MACROS
# Macros are found by master, then sorted into banks by their place in the hierarchy: grid A bank b faces
# grid B bank b across one pin channel, and the influence macros pair up among themselves.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend srams $inst }
}
set grid_a {}
set grid_b {}
set influence {}
foreach inst $srams {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $::env(SLICE_GRID_A) $name -> bank]} {
        dict set grid_a $bank $inst
    } elseif {[regexp $::env(SLICE_GRID_B) $name -> bank]} {
        dict set grid_b $bank $inst
    } elseif {[regexp $::env(SLICE_INFLUENCE) $name]} {
        lappend influence $inst
    } else {
        error "floorplan: $name is neither a spectrum nor an influence bank"
    }
}
if {[dict size $grid_a] != 8 || [dict size $grid_b] != 8 || [llength $influence] != 4} {
    error "floorplan: found [dict size $grid_a] grid A, [dict size $grid_b] grid B and [llength $influence] influence banks"
}
set influence [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $influence]

# Banks 0 to 3 take the south row, next to the ports, and 4 to 7 the north row, both from the west. The
# influence pairs close each row at the east end, beside the spectral unit.
set rows [list [list] [list]]
foreach bank [lsort -integer [dict keys $grid_a]] {
    lset rows [expr {$bank / 4}] end+1 [list [dict get $grid_a $bank] [dict get $grid_b $bank]]
}
foreach row {0 1} {
    lset rows $row end+1 [lrange $influence [expr {2 * $row}] [expr {2 * $row + 1}]]
}

# Macro rows sit on the core's south and north edges, on a y grid that keeps their M4 pins on track.
# The north row is mirrored about x, so that the clock pins at the pin edges' ends face the central
# channel in both rows, and it stands half a track off the grid, since its pins are mirrored too.
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set track 0.048
set row_y [list [expr {$track * ceil($core_ly / $track)}] [expr {$track * floor(($core_uy - $sram_height - $track / 2) / $track) + $track / 2}]]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set orientations {{MY R0} {R180 MX}}
foreach row {0 1} {
    set x $core_lx
    lassign [lindex $orientations $row] west_orientation east_orientation
    foreach pair [lindex $rows $row] {
        lassign $pair west east
        place_macro -macro_name [$west getName] -location [list $x [lindex $row_y $row]] -orientation $west_orientation -exact
        place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $pin_channel}] [lindex $row_y $row]] \
            -orientation $east_orientation -exact
        set x [expr {$x + $pair_width}]
    }
}
foreach inst $srams { $inst setPlacementStatus FIRM }

# TAPS
# Rows stop a halo's width from each macro. The short rows in the pin channels take taps as end caps, and
# any row piece still without a tap gets one at its west end.
set tap TAPCELL_ASAP7_75t_L
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap} { dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin] }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set tapped 1 }
        }
    }
    if {!$tapped} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tap] TAP_[$row getName]]
        $inst setOrient [$row getOrient]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# PINS
# Every port is on the south edge, which faces the top's strip, on M5 over the near macro row. The clock
# pin is at the middle of that edge, where the top's tree taps it.
set die_width [lindex $die_area 2]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -ver_layers M5 -hor_layers M4 -exclude left:* -exclude right:* -exclude top:* -corner_avoidance 1.08 \
    -write_pin_placement $build/pins.tcl

write_db $build/floorplan.odb
