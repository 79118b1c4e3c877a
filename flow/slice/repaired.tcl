source flow/slice/load.tcl
open_stage cts
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}

# CONSTRAINTS ON THE TREE
# Port delays count from the mean register arrival, which the constraints find once the tree is built.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# HOLD REPAIR
# Both corners are loaded, so hold is mended where either misses, with room for what routing and
# extraction change.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10
detailed_placement
improve_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage repaired
report_design_area
write_db $build/repaired.odb
