source flow/slice/load.tcl
open_stage stitch
set reports $build/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}

# PORT BUFFERS
buffer_inputs
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired on the ideal clock here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area

write_db $build/placed.odb
