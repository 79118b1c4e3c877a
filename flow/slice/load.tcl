set platform $::env(PLATFORM_DIR)
set build $::env(SLICE_DIR)
set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# Open a saved stage with its constraints and wire values
proc open_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(SLICE_SDC)
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M6 -clock M2-M6
}
