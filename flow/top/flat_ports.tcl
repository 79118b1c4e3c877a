# HOLD AT THE CORE CLOCK'S OUTPUT PORTS OVER BOTH ROUTED LEVELS
# One session at the fast corner, with the routed top and the routed slice linked flat and each slice
# given the slice's parasitics, under the specification's uncertainty and derates.
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pme_top
set slices [get_cells -filter "ref_name == pme_slice" *]
if {[llength $slices] != 8} { error "flat ports: [llength $slices] slice instances, not 8" }
read_spef $::env(TOP_SPEF)
foreach slice $slices { read_spef -path [get_full_name $slice] $::env(SLICE_SPEF) }

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT SLACK
set outputs [get_ports {gin_ready pout_data* pout_valid}]
set channel [open $::env(FLAT_PORTS_OUT) w]
set count 0
foreach end [find_timing_paths -path_delay min -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
    puts $channel [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    incr count
}
close $channel
if {$count != [llength $outputs]} { error "flat ports: hold paths to $count of [llength $outputs] outputs" }
report_checks -path_delay min -to $outputs -group_path_count 3
puts "flat ports: hold at $count outputs written to $::env(FLAT_PORTS_OUT)"
