# MEAN CLOCK ARRIVAL AT THE TOP'S FLOPS AGAINST THE SLICES' FLOPS
# One session at one corner (LIB_FILES), with a routed top and a routed slice linked flat and each slice
# given the slice's parasitics (SLICE_SPEF), clocks propagated, no derates. It prints the mean arrival of
# clk's rising edge, midway between early and late, at the top's own flops and at the slices' flops,
# and the top's less the slices'. The top's register branch line is tuned on this offset.
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pme_top
set slices [lmap cell [get_cells -filter "ref_name == pme_slice" *] { get_full_name $cell }]
if {[llength $slices] != 8} { error "clock offset: [llength $slices] slice instances, not 8" }
read_spef $::env(TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_worst_slack -max

set sums {top 0.0 slices 0.0}
set counts {top 0 slices 0}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match SDFH* [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]]} continue
    with_output_to_variable text [list report_arrival -digits 3 $name]
    if {![regexp {\(clk \^\)\s+r\s+(\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
        error "clock offset: no clk arrival at $name"
    }
    set side [expr {[string match u_slice_* $name] ? "slices" : "top"}]
    dict set sums $side [expr {[dict get $sums $side] + ($early + $late) / 2.0}]
    dict incr counts $side
}
foreach side {top slices} {
    if {[dict get $counts $side] < 1000} { error "clock offset: [dict get $counts $side] $side flops" }
    set mean($side) [expr {[dict get $sums $side] / [dict get $counts $side]}]
}
puts [format "clock offset: %s top's flops %.1f ps (%d), slices' flops %.1f ps (%d), top less slices %.1f ps" \
    $::env(OFFSET_CORNER) $mean(top) [dict get $counts top] $mean(slices) [dict get $counts slices] \
    [expr {$mean(top) - $mean(slices)}]]
