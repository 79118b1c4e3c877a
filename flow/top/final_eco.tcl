# FINAL REVISION: PORT HOLD ECO ON THE ROUTED TOP
# Runs after the base's ECO stage and rewrites its outputs.
source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage final
set reports $build/reports
set rules $platform/rcx_patterns.rules
read_built_constraints

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# OUTPUT PORT HOLD
# The output ports' budget counts from the mean register arrival. Here that mean is over the top's
# own registers, but over both levels it is the slices', which sit later at FF with the final slice:
# flat timing read 37 to 43 ps less hold at these ports than this stage did. They hold that much
# more here, with margin; they have over 80 ps of setup to give at SS.
set port_hold_ps $::env(PORT_HOLD_EXTRA)
set outputs [get_ports {gin_ready pout_data* pout_valid}]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$port_hold_ps}] $outputs
extract_for_timing $rules
report_stage final_eco_start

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
# The reports that follow are against the top's own constraints again.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_built_constraints
extract_for_timing $rules
report_stage final
report_design_area
