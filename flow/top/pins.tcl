source [file join [file dirname [info script]] load.tcl]
open_stage 1_floorplan

# EDGES
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set strip_low 1e9
set strip_high 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set strip_low [expr {min($strip_low, [ord::dbu_to_microns [$box yMin]])}]
    set strip_high [expr {max($strip_high, [ord::dbu_to_microns [$box yMax]])}]
}

# The north pins drop into the channels between north slices, which are found from the slices' places.
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice" && [ord::dbu_to_microns [[$inst getBBox] yMin]] > $strip_high} {
        set box [$inst getBBox]
        lappend north [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
}
set north [lsort -real -index 0 $north]
proc channel_between {north left} {
    list [lindex $north $left 1] [lindex $north [expr {$left + 1}] 0]
}

# GRID-IN AND POTENTIAL-OUT
set gin [get_ports {gin_data* gin_valid gin_ready}]
set pout [get_ports {pout_data* pout_valid pout_ready}]
set_io_pin_constraint -pin_names $gin -region [format "left:%.3f-%.3f" $strip_low $strip_high]
set_io_pin_constraint -pin_names $pout -region [format "right:%.3f-%.3f" $strip_low $strip_high]

# CLOCKS AND RESETS
# The clock pins sit at the middle of the channel between north slices 1 and 2, over the clock trunk.
lassign [channel_between $north 1] apb_left apb_right
set middle [expr {($apb_left + $apb_right) / 2}]
set offset -0.48
foreach port {rst_n clk pclk presetn} {
    place_pin -pin_name $port -layer M7 -location [list [expr {$middle + $offset}] $die_height] -force_to_die_boundary
    set offset [expr {$offset + 0.32}]
}

# APB
set apb [get_ports {apb_*}]
set_io_pin_constraint -pin_names $apb -region [format "top:%.3f-%.3f" $apb_left $apb_right]

# SCAN
lassign [channel_between $north 2] scan_left scan_right
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region [format "top:%.3f-%.3f" $scan_left $scan_right]

# The north pins take M5 alone: the top's M7 straps run over the same edge, and a pin on M7 can
# fall under one.
place_pins -hor_layers {M4 M6} -ver_layers {M5}

save_stage 2_pins
