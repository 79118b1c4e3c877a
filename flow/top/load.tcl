set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set_thread_count $::env(THREADS)

# From the clock tree on, the slow and the fast corner are timed together, each with its own slice view.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

# Open a saved stage with its constraints and wire values
proc open_stage {name} {
    read_db $::build/$name.odb
    if {$name ni {1_floorplan 2_pins 3_pdn 3_scan 4_global 4_stitch}} { keep_port_buffers }
    read_sdc $::env(TOP_SDC)
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# The one buffer that a signal port meets is kept by every later repair, which would otherwise
# remove it on a setup path and leave the port on logic.
proc keep_port_buffers {} {
    set kept 0
    foreach port [[ord::get_db_block] getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] != 1} continue
        set inst [[lindex $terms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
    puts "port buffers kept: $kept"
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# Constraints once the tree is built: port delays count from the mean register arrival. Clock wires
# are estimated on M5.
proc read_built_constraints {} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

# Slack of a stage, and its worst paths at each corner
proc report_stage {name} {
    set reports $::build/reports
    file mkdir $reports
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
    foreach corner $corners {
        report_check_types -scenes $corner -max_delay -min_delay > $reports/${name}_$corner.txt
        report_checks -scenes $corner -path_delay max -group_path_count 10 >> $reports/${name}_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 10 >> $reports/${name}_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
}
