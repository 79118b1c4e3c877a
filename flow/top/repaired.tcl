source [file join [file dirname [info script]] load.tcl]
open_stage 7_cts
set_dont_use $::env(DONT_USE)
read_built_constraints

# ELECTRICAL AND SETUP REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# HOLD REPAIR
# Both corners are loaded, so hold is mended where either misses. Flat timing reads hold inside a
# slice 4 to 6 ps worse than its view does, so the margin covers that and what routing changes.
estimate_parasitics -placement
repair_timing -hold -hold_margin 12
detailed_placement
improve_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage repaired
report_design_area
save_stage 8_repaired
