source [file join [file dirname [info script]] load.tcl]
open_stage 2_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND UPPER MESH
# The strip's rails climb straight to M7 at sparse straps, so that M4 and M6, which carry the
# crossbar and the two grid buses along the strip, keep their tracks.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.368 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.96 -offset 3.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.96 -offset 3.2
add_pdn_connect -grid top -layers {M1 M2}
# The stack's M6 to M7 cuts would stand 34 nm apart by default, under the 45 nm that the rules ask.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice takes its supply on its M6 straps, joined by a denser M7 mesh over the slice.
define_pdn_grid -name slice -macro -cells pme_slice -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.08
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

pdngen

# CLIP AT THE DIE
# pdngen lets a few M7 strap ends stand 9 nm past the die's north edge, which the router counts as
# violations. Every supply shape is clipped to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set clipped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set x1 [expr {max([$box xMin], [$die xMin])}]
            set y1 [expr {max([$box yMin], [$die yMin])}]
            set x2 [expr {min([$box xMax], [$die xMax])}]
            set y2 [expr {min([$box yMax], [$die yMax])}]
            if {$x1 == [$box xMin] && $y1 == [$box yMin] && $x2 == [$box xMax] && $y2 == [$box yMax]} continue
            set layer [$box getTechLayer]
            set type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
            incr clipped
        }
    }
}
puts "pdn: $clipped supply shapes clipped to the die"

save_stage 3_pdn
