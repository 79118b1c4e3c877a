source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage 10_routed
set reports $build/reports
set rules $platform/rcx_patterns.rules
read_built_constraints

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# TIMING ON EXTRACTED WIRES
extract_for_timing $rules
report_stage eco_start

# ECO
# What still misses on the extracted wires is mended on the routed database: the fillers make way,
# the repair routes and extracts again, and the rows are filled once more. The setup margin covers
# the difference to sign-off's own extraction, which read the slice-to-FIFO paths 17 ps worse than
# this stage did on the same layout.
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

# FINAL DATABASE, DEF AND NETLIST
# They are written before the last extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so each corner's SPEF holds the same extraction.
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
extract_for_timing $rules
report_stage final
report_design_area
