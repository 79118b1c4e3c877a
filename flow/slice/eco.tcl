source flow/slice/load.tcl
source $::env(ROUTED_HOOK)
open_stage routed
set reports $build/reports
set rules $platform/rcx_patterns.rules
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# TIMING ON EXTRACTED WIRES
extract_for_timing $rules
report_stage eco_start

# ECO
# What still misses on the extracted wires is mended on the routed database: the fillers make way,
# the repair routes and extracts again, and the rows are filled once more.
if {[worst max] < 0 || [worst min] < 0} {
    remove_fillers
    repair_on_routes 2 2 $rules
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
}
check_routes $reports/final_drc.rpt

# FINAL DATABASE, DEF AND NETLIST
# They are written before the last extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so each corner's SPEF holds the same extraction.
extract_parasitics -ext_model_file $rules
foreach corner {slow typical fast} { write_spef $build/final_$corner.spef }
extract_for_timing $rules
report_stage final
report_design_area
