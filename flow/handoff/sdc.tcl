source [file join [file dirname [info script]] load.tcl]

# The reference pin of each port delay is the register nearest the mean arrival at the corner loaded
# here, the slow one.
write_sdc $::env(HANDOFF_OUT)
