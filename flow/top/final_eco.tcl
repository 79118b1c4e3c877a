# PORT HOLD ECO ON THE ROUTED TOP
# Runs after the base's ECO stage and rewrites its outputs.
source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage final
set reports $build/reports
set rules $platform/rcx_patterns.rules
read_built_constraints

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# OUTPUT PORT HOLD
# The output ports' budget counts from the mean register arrival. Here that mean is over the top's
# own registers, but over both levels the slices' registers set it. Each core-clock output that flat
# timing of both routed levels reads under the hold margin therefore holds here by what flat timing
# read it short of this stage's own figure, so that the repair's margin stands over both levels too.
# The others keep their budget: held to a narrow figure, they are padded by the repair, which on the
# base top broke flat setup at pout_data[30] by 8.9 ps.
set flat_slack {}
set channel [open $::env(FLAT_PORTS)]
foreach line [split [string trim [read $channel]] \n] { dict set flat_slack {*}$line }
close $channel
set outputs [get_ports {gin_ready pout_data* pout_valid}]
if {[dict size $flat_slack] != [llength $outputs]} {
    error "final eco: flat hold for [dict size $flat_slack] of [llength $outputs] outputs"
}
extract_for_timing $rules
set setup_margin 20
set hold_margin 4
set edge [at_mean_arrival clk]
set widest 0.0
set gaps {}
set held 0
foreach end [find_timing_paths -path_delay min -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end endpoint]]
    set gap [expr {[get_property $end slack] - [dict get $flat_slack $port]}]
    if {$gap > 0 && [dict get $flat_slack $port] < $hold_margin} {
        set_output_delay {*}$edge -min [expr {-$gap}] [get_property $end endpoint]
        dict set gaps $port $gap
        set widest [expr {max($widest, $gap)}]
        incr held
    }
}

# The mean arrival that a delay set here counts from is not the one that the constraints gave: on the
# base top it stood 10.3 ps earlier, and gin_ready moved by 18.3 of its 28.6 ps. Each held output is
# therefore read again and moved by what it still stands from flat timing's figure.
set moved 0
foreach end [find_timing_paths -path_delay min -to $outputs -group_path_count 1000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end endpoint]]
    if {![dict exists $gaps $port]} continue
    set rest [expr {[get_property $end slack] - [dict get $flat_slack $port]}]
    if {abs($rest) > 0.1} {
        dict set gaps $port [expr {[dict get $gaps $port] + $rest}]
        set_output_delay {*}$edge -min [expr {-[dict get $gaps $port]}] [get_property $end endpoint]
        set widest [expr {max($widest, [dict get $gaps $port])}]
        incr moved
    }
}
puts [format "final eco: %d outputs held by what flat timing reads them short, at most %.1f ps, %d moved again" \
    $held $widest $moved]
report_stage final_eco_start

if {[worst max] < $setup_margin || [worst min] < $hold_margin} {
    remove_fillers
    repair_on_routes $setup_margin $hold_margin $rules
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
}
check_routes $reports/final_drc.rpt

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
# The reports that follow are against the top's own constraints again.
save_stage final
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_built_constraints
extract_for_timing $rules
report_stage final
report_design_area
