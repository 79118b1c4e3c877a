set platform $::env(PLATFORM_DIR)
set build $::env(TOP_DIR)
set_thread_count $::env(THREADS)

foreach lib $::env(LIB_FILES) { read_liberty $lib }

# Open a saved stage with its constraints and wire values
proc open_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(TOP_SDC)
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
}
