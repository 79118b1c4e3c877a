set platform $::env(PLATFORM_DIR)
set output $::env(CHECK_OUTPUT)
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(CHECK_DB)
file mkdir [file dirname $output]

# NETLIST
write_verilog $output.v

# PARASITICS
# A routed layout is extracted. A placed one gets the placer's wire estimates, and the file beside the
# SPEF says so, so that every verdict drawn from it can name them.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output.spef
    set source extracted
} else {
    estimate_parasitics -placement -spef_file $output.spef
    set source estimated
}
set channel [open $output.parasitics w]
puts $channel $source
close $channel
puts "export: [file tail $::env(CHECK_DB)] written as $output.v, parasitics $source"
