source [file join [file dirname [info script]] load.tcl]
open_stage 8_repaired
set_dont_use $::env(DONT_USE)
set reports $build/reports
file mkdir $reports
read_built_constraints

# GLOBAL ROUTE
# The route must end without overflow, or the stage stops.
global_route -verbose -congestion_report_file $reports/grouted_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Hold waits for the extracted wires of the ECO stage. On global routes the output FIFO's gated
# branches read about 115 ps later at the fast corner than extraction gives, and the slices' pins
# about 55 ps later, so hold repair here put three hold buffers on each slice-to-FIFO input, which
# then missed setup by 65 ps in the first whole sign-off run.
estimate_parasitics -global_routing
report_stage grouted_before
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grouted_incremental.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_stage grouted
report_design_area
save_stage 9_grouted
