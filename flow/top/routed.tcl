source [file join [file dirname [info script]] load.tcl]
open_stage 9_grouted
set reports $build/reports
read_built_constraints

# DETAILED ROUTE
detailed_route -output_drc $reports/routed_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/routed_drc_filled.rpt

# The database is written before extraction, which drops the router's patches.
save_stage 10_routed

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage routed
