source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage final
read_built_constraints
extract_for_timing $platform/rcx_patterns.rules

# Early and late arrival of a rising clk at a pin, at one corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "clock: no clk arrival at [get_full_name $pin]"
}
proc mean_arrival {pin corner} { expr {[tcl::mathop::+ {*}[arrival $pin $corner]] / 2} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# The slice's latest register insertion at each corner, from its timing view
proc view_latency {path} {
    set text [read [set channel [open $path]]]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value]} {
        error "clock: no max_clock_tree_path in $path"
    }
    return $value
}

# INSERTION AND SKEW OVER BOTH LEVELS
# The top's registers by their clock pins, the slices' registers by their clock pin and their view
set registers [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_property [$pin instance] liberty_cell] name]]} { set pin } else continue
}]
set slice_pins [get_pins u_slice_*/clk]
set spread $::env(SLICE_SPREAD)
set out [open $build/reports/final_clock.txt w]
foreach corner $::env(CORNERS) {
    set lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *pme_slice_*.lib]
    set view [view_latency $lib]
    set times [lmap pin $registers { mean_arrival $pin $corner }]
    set top_low [tcl::mathfunc::min {*}$times]
    set top_high [tcl::mathfunc::max {*}$times]
    set pins [lmap pin $slice_pins { mean_arrival $pin $corner }]
    set slice_high [expr {[tcl::mathfunc::max {*}$pins] + $view}]
    set slice_low [expr {[tcl::mathfunc::min {*}$pins] + $view - $spread}]
    set low [expr {min($top_low, $slice_low)}]
    set high [expr {max($top_high, $slice_high)}]
    foreach stream [list stdout $out] {
        puts $stream [format "%s: top registers %.1f to %.1f ps (mean %.1f), slice pins %.1f to %.1f ps,\
            slice registers %.1f to %.1f ps, insertion at most %.1f ps, skew %.1f ps" $corner $top_low $top_high \
            [mean $times] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $slice_low $slice_high $high \
            [expr {$high - $low}]]
    }
}
close $out
