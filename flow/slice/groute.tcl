source flow/slice/load.tcl
source flow/slice/outline.tcl
open_stage placed
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
write_db $build/groute.odb

set crossing_stage groute
source flow/slice/crossing.tcl
