source flow/slice/load.tcl
read_db $build/final.odb
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# TIMING VIEW
# One corner's libraries are loaded in each session, with the extracted wires and the built tree, and
# the constraints leave out the input drivers.
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name pme_slice_$corner $views/pme_slice_$corner.lib
file copy -force $build/final_$corner.spef $views/pme_slice_$corner.spef

# ABSTRACT, NETLIST AND CONSTRAINTS
# The top routes over the slice only above M6, so every layer that the slice uses is blocked whole.
# The Makefile cuts the abstract's supply straps into segments for the hand-off LEF.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/pme_slice_abstract.lef
    write_verilog $views/pme_slice.v
    write_sdc $views/pme_slice.sdc
}
