# SRAM CLOCK LEAD AND SRAM INPUT HOLD ON THE ROUTED SLICE
# The slow and the fast corner, on extracted wires, with the launch flops as built. For each SRAM the
# lead is the mean clock arrival at the earliest register (not a gate or SRAM) that drives one of its
# inputs less the mean arrival at its clock pin, as the clock tree stage reports it; the hold slack is the worst at any of
# its inputs. Writes reports/sram_lead.txt.
source flow/slice/load.tcl
source $::env(ROUTED_HOOK)
open_stage final
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "sram lead: no clock arrival at $pin" }
    expr {($early + $late) / 2}
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [get_cells [$inst getName]] }
}
if {[llength $srams] != 20} { error "sram lead: [llength $srams] SRAMs, not 20" }
set out [open $build/reports/sram_lead.txt w]
foreach corner $::env(CORNERS) {
    set leads {}
    set holds {}
    foreach sram $srams {
        set name [get_full_name $sram]
        set inputs [get_pins $name/* -filter "direction == input"]
        set starts [lmap start [get_fanin -to $inputs -startpoints_only] {
            set cell [get_property [get_property $start instance] liberty_cell]
            if {[get_property $start is_register_clock] && ![string match ICG* [get_property $cell name]]
                && ![string match fakeram* [get_property $cell name]]} { set start } else continue
        }]
        if {![llength $starts]} { error "sram lead: no register drives $name" }
        set earliest [tcl::mathfunc::min {*}[lmap start $starts { arrival [get_full_name $start] $corner }]]
        lappend leads [expr {$earliest - [arrival $name/clk $corner]}]
        set ends [find_timing_paths -to $inputs -path_delay min -scenes $corner -group_path_count 1]
        lappend holds [get_property [lindex $ends 0] slack]
    }
    foreach stream [list stdout $out] {
        puts $stream [format "sram lead: %s lead %.1f to %.1f ps, input hold %.1f to %.1f ps over %d SRAMs" $corner \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$holds] \
            [tcl::mathfunc::max {*}$holds] [llength $srams]]
    }
}
close $out
