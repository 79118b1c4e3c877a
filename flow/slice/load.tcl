set platform $::env(PLATFORM_DIR)
set build $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) { read_lef $lef }
# Later stages time the slow and the fast corner together, each with the SRAM's one view.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

# Open a saved stage with its constraints and wire values. Clock nets keep to M4 and above, whose
# resistance the tree's estimate assumes.
proc open_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SLICE_SDC)
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M4-M6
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
