source [file join [file dirname [info script]] load.tcl]
open_stage 4_stitch
set_dont_use $::env(DONT_USE)

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

save_stage 4_place
