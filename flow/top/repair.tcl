source [file join [file dirname [info script]] load.tcl]
open_stage 4_place
set_dont_use $::env(DONT_USE)

# SETUP REPAIR
# Clocks are still ideal here; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

save_stage 5_repair
