source flow/slice/load.tcl
read_db $build/placed.odb
set corner $::env(VIEW_CORNER)
file mkdir $build/views

# TIMING VIEW
# One corner's libraries are loaded in each session, and the constraints leave out the input drivers.
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name pme_slice_$corner $build/views/pme_slice_$corner.lib

# ABSTRACT
# The top routes over the slice only above M6, so every layer that the slice uses is blocked whole.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/pme_slice.lef
}
