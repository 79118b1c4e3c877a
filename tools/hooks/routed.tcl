# ROUTED DESIGN

# Timing on extracted wires
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Rule check of the routes as they stand
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Repair on the routed database, which routes and extracts again
proc repair_on_routes {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}
