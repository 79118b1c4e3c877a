# SPEED GRADE: SLACK AT THE CORE CLOCK'S PORTS OVER BOTH ROUTED LEVELS
# One session at one corner (LIB_FILES), with the routed top and the routed slice linked flat and each
# slice given the slice's parasitics, under the specification's uncertainty and derates, as the project's
# flat timing check reads them. For each core-clock port it writes a line "max|min PORT SLACK": at an
# output the slack at the port, at an input the worst slack of the paths that start there
# (FLAT_PORT_SLACK_OUT). The port ECO compares these with the top's own figures.
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pme_top
set slices [get_cells -filter "ref_name == pme_slice" *]
if {[llength $slices] != 8} { error "flat port slack: [llength $slices] slice instances, not 8" }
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
# The worst slack of the paths through each port; the reset's bound, which also ends at pout_valid,
# keeps over 300 ps at every corner, so the core clock's paths set it.
set outputs [get_ports {gin_ready pout_data* pout_valid}]
set inputs [get_ports {gin_data* gin_valid pout_ready}]
set channel [open $::env(FLAT_PORT_SLACK_OUT) w]
foreach kind {max min} {
    foreach port [concat $outputs $inputs] {
        set slack [get_property $port slack_$kind]
        if {![string is double -strict $slack]} { error "flat port slack: no $kind slack at [get_full_name $port]" }
        puts $channel [list $kind [get_full_name $port] $slack]
    }
}
close $channel
puts "flat port slack: [llength $outputs] outputs and [llength $inputs] inputs written to $::env(FLAT_PORT_SLACK_OUT)"
