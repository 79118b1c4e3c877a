source flow/slice/load.tcl
source $::env(CLOCK_TREE_HOOK)
open_stage placed
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* ICG*DC*}

# Early and late arrival of a rising clock at a pin, at one corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}

# Clock gates and macros are no leaves of the register tree
proc leaf {pin} {
    set cell [get_property [get_property [$pin instance] liberty_cell] name]
    expr {![string match ICG* $cell] && ![string match fakeram* $cell]}
}

# Mean arrival at each register clock pin, by corner
proc leaf_arrivals {corner} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![leaf $pin]} continue
        set times [arrival $pin $corner]
        if {[llength $times]} { dict set found [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}] }
    }
    return $found
}

proc summary {arrivals} {
    set times [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# ENTRY GATE
# The gate stands at the clock pin, in the pin channel below it, and drives the slice tree.
set gate [$block findInst u_entry_gate.u_icg]
$gate swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
$gate setLocation [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}] [$core yMin]
$gate setPlacementStatus PLACED
detailed_placement
$gate setPlacementStatus FIRM

# SRAM CLOCK PINS
# The macros come off the tree while it is built, so that they are not balanced with the registers,
# and hang on an earlier branch afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    lappend srams $inst
    [$inst findITerm clk] disconnect
}

# TREE
# Clock wires are estimated on M5, where the trunk runs, and the tree is built of LVT buffers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
bounded_clock_tree {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}} \
    {skew 40 slew 60}
estimate_parasitics -placement

# SRAM BRANCH
# The macros hang on a branch of their own, which leaves the entry gate ahead of the register tree.
# The SRAM's hold of 50 ps stays the same at the fast corner while the buffers speed up, so the macros
# must be clocked at least 45 ps ahead of the registers that drive them there. The gate drives a buffer
# for each macro row at the edge of the central channel, and each of these a buffer at the two clock
# pins of each pin channel.
set buffer_cell [$db findMaster BUFx24_ASAP7_75t_L]

proc place_buffer {name x y input} {
    set master $::buffer_cell
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Macro pairs: in each row, the clock pins sorted by x face each other two by two
set rows {}
foreach inst $srams {
    lassign [[$inst findITerm clk] getAvgXY] ok x y
    dict lappend rows $y [list $inst $x $y]
}
lassign [$gate getLocation] gate_x gate_y
set middle_x [expr {$gate_x + [[$gate getMaster] getWidth] / 2}]
set root_net [[$gate findITerm GCLK] getNet]
lassign [lsort -integer [dict keys $rows]] south_y north_y
dict set row_inputs $south_y [place_buffer sram_clock_row_south $middle_x [expr {$south_y + 500}] $root_net]
dict set row_inputs $north_y [place_buffer sram_clock_row_north $middle_x [expr {$north_y - 1000}] $root_net]
set index 0
dict for {row members} $rows {
    set members [lsort -integer -index 1 $members]
    foreach {west east} $members {
        lassign $west west_inst west_x y
        lassign $east east_inst east_x
        set offset [expr {$row == $south_y ? -1000 : 500}]
        set net [place_buffer sram_clock_[incr index] [expr {($west_x + $east_x) / 2}] [expr {$y + $offset}] [dict get $row_inputs $row]]
        [$west_inst findITerm clk] connect $net
        [$east_inst findITerm clk] connect $net
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match sram_clock_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
global_connect
estimate_parasitics -placement

# Registers that drive each macro, without the macros themselves
set launch_pins {}
foreach inst $srams {
    set name [$inst getName]
    dict set launch_pins [get_pins $name/clk] [lmap start [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only] {
        if {[get_property $start is_register_clock] && [leaf $start]} { set start } else continue
    }]
}

# REPORTS
# Insertion and skew at the register leaves, and each macro's lead, by mean arrivals, over the earliest
# register that drives it
proc mean_arrival {pin corner} { expr {[tcl::mathop::+ {*}[arrival $pin $corner]] / 2} }
set out [open $reports/cts_clock.txt w]
foreach corner $::env(CORNERS) {
    lassign [summary [leaf_arrivals $corner]] low high mean
    set leads {}
    set sram_late 0
    dict for {pin launch} $launch_pins {
        set time [mean_arrival $pin $corner]
        set sram_late [expr {max($sram_late, $time)}]
        lappend leads [expr {[tcl::mathfunc::min {*}[lmap start $launch { mean_arrival $start $corner }]] - $time}]
    }
    foreach stream [list stdout $out] {
        puts $stream [format "%s: insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, SRAM clock by %.1f ps, %.1f to %.1f ps ahead" \
            $corner $low $high $mean [expr {$high - $low}] $sram_late [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
}
close $out
report_clock_skew >> $reports/cts_clock.txt
report_clock_skew -hold >> $reports/cts_clock.txt

# Port delays follow the tree once it is built, so the slack of the stage comes from the constraints read again.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts

write_db $build/cts.odb
