# FINAL REVISION: CLOCK-GATE ECO ON THE ROUTED SLICE
# Runs after the base's ECO stage and rewrites its outputs.
source flow/slice/load.tcl
source $::env(ROUTED_HOOK)
open_stage final
set reports $build/reports
set rules $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
extract_for_timing $rules

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# CLOCK GATE FLAVOURS
# gin_valid enables the input register's clock gates, which sit near the root and see the clock about
# 110 ps before the register does. The repair can't size across flavours on a routed gate, so a gate
# whose enable keeps less than the margin takes the SLVT cell of the same footprint, and the repair
# then mends the paths into the registers that it now clocks a little earlier.
set margin_ps 10
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+_ASAP7_75t)_(L|R)$} $master -> stem]} continue
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {$slack < $margin_ps} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}_SL]
        lappend swapped "[$inst getName] $master [format %.2f $slack]"
    }
}
puts "final_eco: [llength $swapped] clock gates to SLVT: [join $swapped {, }]"
if {[llength $swapped] > 0} { estimate_parasitics -placement }
extract_for_timing $rules

# REPAIR
if {[worst max] < 0 || [worst min] < 0} {
    remove_fillers
    repair_on_routes 2 2 $rules
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
}
check_routes $reports/final_drc.rpt

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $rules
foreach corner {slow typical fast} { write_spef $build/final_$corner.spef }
extract_for_timing $rules
report_stage final
report_design_area
