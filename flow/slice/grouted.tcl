source flow/slice/load.tcl
source flow/slice/outline.tcl
open_stage repaired
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The route must end without overflow, or the stage stops.
global_route -verbose -congestion_report_file $reports/grouted_congestion.rpt
set crossing_stage grouted
source flow/slice/crossing.tcl

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to repair.
check_antennas

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage grouted_before
global_route -start_incremental
buffer_inputs
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grouted_incremental.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_stage grouted
write_db $build/grouted.odb
