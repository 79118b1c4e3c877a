set mode $::env(SIGNOFF_MODE)
set corner $::env(CHECK_CORNER)
set result $::env(CHECK_RESULT)
set_thread_count $::env(THREADS)
file mkdir [file dirname $result]

proc names {objects} { lmap object $objects { get_full_name $object } }

# DESIGN
# The top's netlist links with the slice's into one flat design, and each slice instance takes the
# slice's parasitics under its own path. Without a top netlist the slice is timed alone.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(CHECK_SLICE_NETLIST)
if {$::env(CHECK_TOP_NETLIST) ne ""} {
    read_verilog $::env(CHECK_TOP_NETLIST)
    set design pme_top
    link_design $design
    set slices [get_cells -filter "ref_name == pme_slice" *]
    if {[llength $slices] != 8} { error "flat: [llength $slices] slice instances, not 8" }
    read_spef $::env(CHECK_TOP_SPEF)
    foreach slice [names $slices] { read_spef -path $slice $::env(CHECK_SLICE_SPEF) }
} else {
    set design pme_slice
    link_design $design
    read_spef $::env(CHECK_SLICE_SPEF)
}

# CLOCK NETWORK
# Walked from the clk pin through buffers, inverters and clock gates to the register and SRAM clock pins. A net
# that still drives hundreds of pins has no tree below it, and the clocks then stay ideal.
set tree_cells {}
set tree_pins {}
set sinks {}
set widest 0
set widest_net ""
set nets [get_nets -of_objects [get_ports clk]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest} {
            set widest [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach pin $loads {
            lappend tree_pins $pin
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $tree_cells $name]} continue
            dict set tree_cells $name 1
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree_pins $output
                lappend next [get_nets -of_objects $output]
            }
        }
    }
    set nets $next
}
set ::clock_tree_built [expr {$widest <= 256}]

# CONSTRAINTS
# Every set_max_transition -clock_path of the SDC is noted, so that the slew at the tree's pins can be
# held to it below.
rename set_max_transition sdc_set_max_transition
set clock_slew_limit ""
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
        if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} { set ::clock_slew_limit $value }
    }
    sdc_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)

# The specification's uncertainty and derates hold whatever the SDC says, and the SRAM, which has a
# typical view only, takes twice the derate as sign-off gives it.
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# SETUP AND HOLD
set reports [file rootname $result]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports.setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports.hold.txt
proc figure {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+)\s*$} $text -> value]} { error "flat: no figure in '$text' from $command" }
    return $value
}
set figures [dict create design $design mode $mode corner $corner parasitics $::env(CHECK_PARASITICS) \
    cells [llength [get_cells -hierarchical *]] clock_tree $::clock_tree_built widest_clock_net "$widest_net $widest" \
    setup_wns [figure {report_worst_slack -max -digits 2}] hold_wns [figure {report_worst_slack -min -digits 2}] \
    setup_tns [figure {report_tns -max -digits 2}] hold_tns [figure {report_tns -min -digits 2}]]

# CLOCK TREE
# Insertion is the late arrival at each flop of clk without the derates, and skew its spread. The SRAM
# clock pins are left out, because they are clocked early on purpose.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latest ""
set earliest ""
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_sequential]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival [get_full_name $pin]] }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
}
dict set figures insertion_max $latest
dict set figures insertion_min $earliest
dict set figures clock_tree_cells [dict size $tree_cells]
dict set figures clock_sinks [llength $sinks]

# CLOCK SLEW
dict set figures clock_slew_limit $clock_slew_limit
if {$clock_slew_limit ne ""} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set worst ""
    set over 0
    foreach pin $tree_pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $clock_slew_limit} { incr over }
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
    dict set figures clock_slew_max $worst
    dict set figures clock_slew_over $over
    dict set figures clock_tree_pins [llength $tree_pins]
}

set channel [open $result w]
dict for {key value} $figures { puts $channel [list $key $value] }
close $channel
puts "flat: $mode $corner written to $result"
