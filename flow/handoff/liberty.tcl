source [file join [file dirname [info script]] load.tcl]

# One corner's libraries are loaded in each session, since with several the fast view takes the slow
# corner's clock to output.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
