# USEFUL SKEW AT CLOCK GATES ON THE REPAIRED TOP
# Runs after the repair stage and rewrites its database. A clock gate sits above its registers in the
# tree, so its enable must settle before theirs do. pout_ready enables the output FIFO's gates through
# a gate level and its fan-out, and at 666 ps it misses there, while the FIFO registers below those
# gates reach the pout_data pins with room to spare. Each leaf gate (32 registers at most) whose enable
# comes from a top input port and keeps less than the margin therefore gets buffers ahead of its clock
# pin until its clock comes GATE_SKEW_PS later at the slow corner; its registers take the clock that
# much later too. The amount is a setting, from routed runs and flat timing of both levels, because
# the placement wires of this stage overstate the enable paths by tens of ps (run record Speed grade
# closure). Hold into those registers is mended by the ECO stage, as every hold miss is.
source [file join [file dirname [info script]] load.tcl]
open_stage 8_repaired
set_dont_use $::env(DONT_USE)
read_built_constraints
estimate_parasitics -placement

set margin_ps 20
set leaf_most 32
set skew_ps $::env(GATE_SKEW_PS)
set delay_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]

proc slow_slack {pin} { get_property [get_pins $pin] slack_max }

# Late arrival of clk's rising edge at a pin at the slow corner
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\)\s+r\s+(\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
        error "gate_skew: no clock arrival at $pin"
    }
    return $late
}

# Registers below a gate, through the clock buffers that its output drives
proc gated_registers {gate} {
    set registers {}
    set nets [get_nets -of_objects [get_pins $gate/GCLK]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property $pin is_register_clock]} { lappend registers [get_cells -of_objects $pin]; continue }
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend next [get_nets -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return $registers
}

set changed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gate [$inst getName]
    set slack [slow_slack $gate/ENA]
    if {$slack >= $margin_ps} continue
    # Only a leaf gate whose enable comes from a top input port moves: a gate above a subtree would
    # take all of its registers later, and other gates' enables are repaired as usual.
    set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
    set source [get_full_name [get_property [lindex $ends 0] startpoint]]
    if {[llength [get_ports -quiet $source]] == 0 || [llength [gated_registers $gate]] > $leaf_most} continue
    set start [slow_arrival $gate/CLK]
    set count 0
    lassign [$inst getLocation] x y
    while {[slow_arrival $gate/CLK] - $start < $skew_ps - 10 && $count < 8} {
        insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $delay_cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name skew_[string map {$ _} $gate] -net_name skew_[string map {$ _} $gate]
        incr count
        estimate_parasitics -placement
    }
    lappend changed [format "%s: enable %.1f ps from $source, %d buffers, clock %.1f ps later, %d registers" $gate $slack $count \
        [expr {[slow_arrival $gate/CLK] - $start}] [llength [gated_registers $gate]]]
}
foreach line $changed { puts "gate_skew: $line" }
puts "gate_skew: [llength $changed] clock gates given a later clock"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_stage gate_skew
save_stage 8_repaired
