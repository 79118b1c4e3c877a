source flow/slice/load.tcl
open_stage scan

# GLOBAL PLACEMENT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $build/global.odb
