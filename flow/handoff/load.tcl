set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# CONSTRAINTS AND WIRES
# The port delays count from the registers' mean clock arrival, which the constraints find only with
# the tree marked built and the extracted wires read, so they are read a second time.
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
