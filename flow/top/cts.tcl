source [file join [file dirname [info script]] load.tcl]
source $::env(CLOCK_TREE_HOOK)
open_stage 6_detail
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_dont_use $::env(DONT_USE)
proc um {value} { ord::dbu_to_microns $value }

# GUIDES OFF
# The placement guides have done their work. Legalization keeps cells that are not a guide's members
# out of its region, so the tree's buffers and gate copies for the output FIFO stood at the region's
# west edge, 65 to 75 um from their registers, and those registers read 70 ps of clock slew at TT.
foreach region [$block getRegions] {
    puts "cts: guide [$region getName] removed"
    odb::dbRegion_destroy $region
}
proc dbu {value} { ord::microns_to_dbu $value }

# Early and late arrival of a rising clk at a pin, at one corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [list $early $late] }
    error "cts: no clk arrival at [get_full_name $pin]"
}
proc mean_arrival {pin corner} { expr {[tcl::mathop::+ {*}[arrival $pin $corner]] / 2} }

# SLICE CLOCK PINS
# The slices come off the clock net while the register tree is built, and hang on a tree of their own.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_slice"} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    set term [$inst findITerm clk]
    $term disconnect
    dict set slices $index $inst
}
set clock_net [[$block findBTerm clk] getNet]

# REGISTER TREE
# Clock gates are copied where their registers lie apart, so that no gated branch spans the strip.
# The first routed top read up to 71 ps at the clock pins of the output FIFO at the typical corner,
# against 60, behind leaves of 22 to 24 registers and gates that drove up to 17 across 60 um
# clusters; clusters of 16 registers within 35 um, built to 45 ps, leave room for the routed wires.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
bounded_clock_tree {-root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    -sink_clustering_size 16 -sink_clustering_max_diameter 35} {clone_gates 1 slew 45 sink_slew 45}
set register_roots [lmap term [$clock_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]

# TRUNK AND SLICE TREE
# The trunk runs from the pin down the channel to a root buffer at the middle of the strip. From there
# a buffer halfway along each half feeds a tap in each slice column, and each tap feeds the north
# slice and the south slice that face each other across the strip.
set strip_low 1e12
set strip_high 0
foreach row [$block getRows] {
    set strip_low [expr {min($strip_low, [[$row getBBox] yMin])}]
    set strip_high [expr {max($strip_high, [[$row getBBox] yMax])}]
}
set middle_y [expr {($strip_low + $strip_high) / 2}]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set middle_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc place_buffer {name cell x y input} {
    set master [$::db findMaster $cell]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

set trunk [place_buffer clock_root BUFx24_ASAP7_75t_L $middle_x $middle_y $clock_net]
set columns {}
dict for {index inst} $slices {
    lassign [[$inst findITerm clk] getAvgXY] ok x y
    dict lappend columns [expr {$index % 4}] [list $inst $x]
}
foreach side {west east} pair {{0 1} {2 3}} {
    set xs [lmap column $pair { lindex [dict get $columns $column] 0 1 }]
    set half [place_buffer clock_$side BUFx16f_ASAP7_75t_L [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $middle_y $trunk]
    foreach column $pair x $xs {
        set tap [place_buffer clock_tap_$column BUFx12f_ASAP7_75t_L $x $middle_y $half]
        foreach entry [dict get $columns $column] { [[lindex $entry 0] findITerm clk] connect $tap }
    }
}

# REGISTER BRANCH
# The register tree hangs on the trunk beside the slice tree. Its mean arrival should be that of the
# slices' registers: the slice clock pin plus the slice's own insertion, the latest from its timing
# view less half the spread of its registers. Where it comes earlier, a delay line goes ahead of it.
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slice's latest register insertion at each corner, from its timing view
proc view_latency {path} {
    set text [read [set channel [open $path]]]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value]} {
        error "cts: no max_clock_tree_path in $path"
    }
    return $value
}
set views {}
foreach corner $::env(CORNERS) {
    set lib [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *pme_slice_*.lib]
    dict set views $corner [view_latency $lib]
}
set spread $::env(SLICE_SPREAD)

set registers [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [get_property [$pin instance] liberty_cell] name]]} { set pin } else continue
}]
set slice_pins [lmap inst [dict values $slices] { get_pins [$inst getName]/clk }]
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set corner [lindex $::env(CORNERS) 0]
set sample [lrange $registers 0 [expr {min([llength $registers], 2000) - 1}]]
set root_pin [get_pins [[[lindex $register_roots 0] getInst] getName]/[[[lindex $register_roots 0] getMTerm] getName]]
set tree [expr {[mean [lmap pin $sample { mean_arrival $pin $corner }]] - [mean_arrival $root_pin $corner]}]
set target [expr {[mean [lmap pin $slice_pins { mean_arrival $pin $corner }]] + [dict get $views $corner] - $spread / 2.0}]
puts [format "cts: register tree %.1f ps below its root, target mean %.1f ps at %s" $tree $target $corner]

# WIRE LINE
# The slices' branch spends about a third of its delay in the trunk's long wires, which keep their delay
# from SS to FF while the cells speed up by 40%. A line of buffers alone balanced the two branches at SS
# and left the top's registers 26 ps early at FF. The register branch therefore runs along the strip to
# a turn buffer and back, and buffers take up what is left at SS. The placement wires overstate the line
# at FF by far, so its length comes from routed runs (run top_clock_line).
# Each call puts a buffer between the registers and the net that fed them.
proc hang_registers {cell name x y} {
    set line [odb::dbNet_create $::block ${name}_out]
    $line setSigType CLOCK
    foreach term $::register_roots {
        set input [$term getNet]
        $term disconnect
        $term connect $line
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $line
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
lassign [[lindex $register_roots 0] getAvgXY] ok root_x root_y
set reach [dbu $::env(CLOCK_LINE_REACH)]
hang_registers BUFx16f_ASAP7_75t_L clock_line_out $root_x $root_y
hang_registers BUFx12f_ASAP7_75t_L clock_line_return [expr {$root_x - $reach}] $root_y
detailed_placement
estimate_parasitics -placement
foreach scene $::env(CORNERS) {
    set line_arrival [expr {[mean_arrival $root_pin $scene] + $tree}]
    set slice_mean [expr {[mean [lmap pin $slice_pins { mean_arrival $pin $scene }]] + [dict get $views $scene] - $spread / 2.0}]
    puts [format "cts: wire line of %.0f um, registers %.1f ps against the slices' %.1f ps at %s (placement wires)" \
        $::env(CLOCK_LINE_REACH) $line_arrival $slice_mean $scene]
}

# Buffers join the line one by one until the tree's mean reaches the target.
set stages 0
while {[mean_arrival $root_pin $corner] + $tree < $target - 8 && $stages < 20} {
    incr stages
    set line [odb::dbNet_create $block clock_delay_$stages]
    $line setSigType CLOCK
    foreach term $register_roots {
        set input [$term getNet]
        $term disconnect
        $term connect $line
    }
    set inst [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_line_$stages]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $line
    lassign [[lindex $register_roots 0] getAvgXY] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $stages buffers in the delay line"
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
global_connect

# REPORTS
# Insertion from the pin to the top's registers and the slice clock pins, and to the slices' registers
# by their view, at each corner
set out [open $reports/cts_clock.txt w]
foreach corner $::env(CORNERS) {
    set times [lmap pin $registers { mean_arrival $pin $corner }]
    set top_low [tcl::mathfunc::min {*}$times]
    set top_high [tcl::mathfunc::max {*}$times]
    set pins [lmap pin $slice_pins { mean_arrival $pin $corner }]
    set slice_high [expr {[tcl::mathfunc::max {*}$pins] + [dict get $views $corner]}]
    set slice_low [expr {[tcl::mathfunc::min {*}$pins] + [dict get $views $corner] - $spread}]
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
report_clock_skew >> $reports/cts_clock.txt
report_stage cts

save_stage 7_cts
