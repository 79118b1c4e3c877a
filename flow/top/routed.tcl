source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage 9_grouted
set reports $build/reports
read_built_constraints

# DETAILED ROUTE
detailed_route -output_drc $reports/routed_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_routes $reports/routed_drc_filled.rpt

# The database is written before extraction, which drops the router's patches.
save_stage 10_routed

extract_for_timing $platform/rcx_patterns.rules
report_stage routed
