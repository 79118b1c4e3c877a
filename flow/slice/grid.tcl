source flow/slice/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAPS
# M5 straps repeat seven times over each macro pair, one of them in the middle of the pin channel, whose
# short rows have no other way to the grid. The M6 straps become the slice's supply pins for the top.
set pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        lappend pin_edges [ord::dbu_to_microns [[$inst getBBox] xMax]]
        set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    }
}
set pin_edges [lsort -real -unique $pin_edges]
set pair_width [expr {[lindex $pin_edges 1] - [lindex $pin_edges 0]}]
set channel_middle [expr {[lindex $pin_edges 0] + ($pair_width - 2 * $sram_width) / 2}]
set pitch [expr {$pair_width / 7}]
set strap_width 0.12
set strap_spacing 0.072
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set offset [expr {fmod($channel_middle - $core_lx - $strap_width - $strap_spacing / 2, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM SUPPLY PINS
# The macros' supply pins run across them on M4, under the core grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
write_db $build/grid.odb
