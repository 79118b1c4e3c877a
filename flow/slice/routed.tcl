source flow/slice/load.tcl
source $::env(ROUTED_HOOK)
open_stage grouted
set reports $build/reports
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $reports/routed_drc.rpt -verbose 1

# FILL
# Every gap in the rows takes a filler of its neighbours' threshold, and the fillers join the supplies.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_routes $reports/routed_drc_filled.rpt

# The database is written before extraction, which drops the router's patches.
write_db $build/routed.odb

extract_for_timing $platform/rcx_patterns.rules
report_stage routed
