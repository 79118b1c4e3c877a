source flow/slice/load.tcl
open_stage stitch
set reports $build/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}

# PORT BUFFERS
# An input that feeds logic, rather than only register data pins or buffers, gets a buffer at its pin,
# which repair leaves in place.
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
detailed_placement

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, so only setup is repaired on the ideal clock here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area

write_db $build/placed.odb
