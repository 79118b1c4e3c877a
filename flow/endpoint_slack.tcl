# WORST SETUP SLACK OF EVERY ENDPOINT AT THE SLOW CORNER
# Opens a stage of the slice or the top (LEVEL, STAGE), times it as that stage's own reports do, and
# writes one line for each endpoint with less than ENDPOINT_BELOW ps of setup slack:
#   slack_ps startpoint endpoint
# A placed stage has ideal clocks; a routed one is timed on extracted wires.
set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/load.tcl
if {$level eq "top"} {
    open_stage $stage
    if {$stage ni {4_place 5_repair 6_detail}} { read_built_constraints }
} else {
    open_stage $stage
    if {$stage ni {global stitch placed}} {
        set_wire_rc -clock -layer M5
        set ::clock_tree_built 1
        read_sdc $::env(SLICE_SDC)
        set_propagated_clock [all_clocks]
    }
}
if {$stage in {final routed 10_routed}} {
    source $::env(ROUTED_HOOK)
    extract_for_timing $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set scene [lindex [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow}}] 0]
set below $::env(ENDPOINT_BELOW)
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $below]
set channel [open $::env(ENDPOINT_OUT) w]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set point [get_full_name [get_property $end endpoint]]
    puts $channel [format "%.2f %s %s" [get_property $end slack] $start $point]
}
close $channel
puts "endpoint slack: [llength $ends] endpoints below $below ps written to $::env(ENDPOINT_OUT)"
