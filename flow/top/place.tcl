source [file join [file dirname [info script]] load.tcl]
open_stage 4_stitch
set_dont_use $::env(DONT_USE)

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every signal port gets a buffer of its own, which later repairs keep. buffer_ports leaves out the
# inputs under case analysis (scan_mode), which get theirs by insert_buffer.
estimate_parasitics -placement
buffer_ports
foreach port {scan_mode} {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_buffer \
        -net_name ${name}_buffered
}
keep_port_buffers
repair_design

save_stage 4_place
