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

# An input that feeds logic, rather than only register data pins or buffers, gets a buffer at its pin,
# which later repairs leave in place. Buffers that synthesis put there can be removed by repair, so
# this runs again before routing.
proc buffer_inputs {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
        set logic 0
        foreach term [$net getITerms] {
            set cell [[$term getInst] getMaster]
            if {[string match SDFH* [$cell getName]] && [[$term getMTerm] getName] in {D SI}} continue
            if {[string match BUF* [$cell getName]]} continue
            set logic 1
        }
        if {!$logic} continue
        set name [string map {[ _ ] {}} [$port getName]]
        set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x 1.2] \
            -buffer_name ${name}_buffer -net_name ${name}_buffered]
        set_dont_touch $buffer
    }
}
