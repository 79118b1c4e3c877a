# SPEED GRADE: PORT ECO ON THE ROUTED TOP, AGAINST FLAT TIMING OF BOTH LEVELS
# Runs after the port hold ECO and rewrites its outputs. The top alone times its core-clock ports
# against the mean arrival of its own registers, whose tree it shares with the FIFO and the grid-in
# registers, so common-path credit gives back most of the derates on the clock. Over both levels the
# mean arrival lies at a slice register, whose branch leaves the top's at the clock port, and the
# same port paths read up to about 35 ps worse. Each core-clock port's delay is therefore set here,
# for setup and for hold alike, so that this session reads it as flat timing of both routed levels
# did (FLAT_PORT_SLACK_SLOW for setup, FLAT_PORT_SLACK_FAST for hold), where flat timing reads it
# worse; the repair then meets both levels' figures with the ECO stages' margins.
source [file join [file dirname [info script]] load.tcl]
source $::env(ROUTED_HOOK)
open_stage final
set reports $build/reports
set rules $platform/rcx_patterns.rules
read_built_constraints
extract_for_timing $rules

proc worst {kind} {
    with_output_to_variable text [list report_worst_slack -$kind]
    lindex $text end
}

# FLAT SLACK
set outputs [get_ports {gin_ready pout_data* pout_valid}]
set inputs [get_ports {gin_data* gin_valid pout_ready}]
set ports [concat $outputs $inputs]
set flat {}
foreach {kind file} [list max $::env(FLAT_PORT_SLACK_SLOW) min $::env(FLAT_PORT_SLACK_FAST)] {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line line_kind port slack
        if {$line_kind eq $kind} { dict set flat $kind $port $slack }
    }
    close $channel
    if {[dict size [dict get $flat $kind]] != [llength $ports]} {
        error "port eco: flat $kind slack for [dict size [dict get $flat $kind]] of [llength $ports] ports"
    }
}

# Slack of each port in this session, as flat timing reads it: the worst of the paths through it
proc port_slack {kind port} {
    set slack [get_property $port slack_$kind]
    if {![string is double -strict $slack]} { error "port eco: no $kind slack at [get_full_name $port]" }
    return $slack
}
# The reference of the port delays, taken once: each new delay would otherwise time the design again.
set ::core_edge [at_mean_arrival clk]
proc set_port_delay {kind port value} {
    if {[get_property $port direction] eq "output"} {
        set_output_delay {*}$::core_edge -$kind $value $port
    } else {
        set_input_delay {*}$::core_edge -$kind $value $port
    }
}

# A port that flat timing reads worse than this session takes the delay that gives flat timing's
# slack. Slack falls with a larger setup delay and rises with a larger hold delay. The first delay
# comes from the slack with that port's delay at zero; the reference's arrival is taken again on
# these wires, so a few rounds bring each port within 0.5 ps of flat timing's figure.
set moved {}
foreach kind {max min} {
    foreach port $ports {
        set name [get_full_name $port]
        set gap [expr {[port_slack $kind $port] - [dict get $flat $kind $name]}]
        if {$gap > 0} { dict set moved $kind $name $gap }
    }
}
set delays {}
foreach kind {max min} {
    if {![dict exists $moved $kind]} continue
    set sign [expr {$kind eq "max" ? 1 : -1}]
    dict for {name gap} [dict get $moved $kind] { set_port_delay $kind [get_ports $name] 0 }
    dict for {name gap} [dict get $moved $kind] {
        set slack [port_slack $kind [get_ports $name]]
        dict set delays $kind $name [expr {$sign * ($slack - [dict get $flat $kind $name])}]
    }
    for {set round 1} {1} {incr round} {
        dict for {name value} [dict get $delays $kind] { set_port_delay $kind [get_ports $name] $value }
        set off 0.0
        dict for {name value} [dict get $delays $kind] {
            set error [expr {[port_slack $kind [get_ports $name]] - [dict get $flat $kind $name]}]
            set off [expr {max($off, abs($error))}]
            dict set delays $kind $name [expr {$value + $sign * $error}]
        }
        puts [format "port eco: %s delays, round %d, at most %.2f ps off flat timing" $kind $round $off]
        if {$off <= 0.5} break
        if {$round == 5} { error "port eco: $kind delays still $off ps off flat timing after $round rounds" }
    }
    set widest [tcl::mathfunc::max {*}[dict values [dict get $moved $kind]]]
    puts [format "port eco: %d ports' %s delays give flat timing's slack, up to %.1f ps worse" \
        [dict size [dict get $moved $kind]] $kind $widest]
}
report_stage port_eco_start

# REPAIR
# The margins of the ECO stages
set setup_margin 20
set hold_margin 4
if {[worst max] < $setup_margin || [worst min] < $hold_margin} {
    remove_fillers
    repair_on_routes $setup_margin $hold_margin $rules
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
}
check_routes $reports/final_drc.rpt
report_stage port_eco_end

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
