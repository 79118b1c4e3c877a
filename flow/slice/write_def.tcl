source flow/slice/load.tcl
read_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
