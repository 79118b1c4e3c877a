# CLOCK-GATE ECO ON THE ROUTED TOP
# Runs after the ECO stage and rewrites its outputs. pout_ready enables the output FIFO's clock gates,
# which sit high in the tree and see the clock well before the registers that the port budget counts
# from. The repair can't size across flavours on a routed gate, so a gate whose enable keeps less than
# the margin takes the SLVT cell of the same footprint, which sets up about 10 ps sooner, and the
# repair then mends the paths into the registers that it now clocks a little earlier.
source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage final
set reports $build/reports
set rules $platform/rcx_patterns.rules
read_built_constraints
extract_for_timing $rules

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# CLOCK GATE FLAVOURS
# The margin is the ECO stage's setup margin.
set margin_ps 20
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
puts "gate_eco: [llength $swapped] clock gates to SLVT: [join $swapped {, }]"
if {[llength $swapped] > 0} { estimate_parasitics -placement }
extract_for_timing $rules
report_stage gate_eco_start

# REPAIR
set setup_margin 20
set hold_margin 4
if {[worst max] < $setup_margin || [worst min] < $hold_margin} {
    remove_fillers
    repair_on_routes $setup_margin $hold_margin $rules
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
}
check_routes $reports/final_drc.rpt

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
save_stage final
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
extract_for_timing $rules
report_stage final
report_design_area
