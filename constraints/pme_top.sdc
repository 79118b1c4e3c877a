# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# The base's core period is 709 ps; the 1.5 GHz speed grade gives 666 ps through PME_PERIOD_PS, in the
# flow's environment and in its sign-off configuration's mode variables.
set core_period 709
if {[info exists ::env(PME_PERIOD_PS)]} { set core_period $::env(PME_PERIOD_PS) }
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
if {$mode eq "func" && [info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
    # The layout leaves scan_en free, so that hold repair also sees the shift paths between the
    # chained flops. scan_en settles within the 10 ns shift clocks, so its setup is not repaired.
    set_case_analysis 0 [get_ports scan_mode]
    set_false_path -setup -from [get_ports scan_en]
} elseif {$mode eq "func"} {
    # Function holds both test pins low.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift holds scan_mode high; scan_en stays free and is timed below, because it also
    # switches between shift and capture at speed of the 10 ns clocks.
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [get_ports gin_ready]
set_load 8.0 [get_ports {pout_data* pout_valid}]
set_load 5.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 2.0 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# GRID-IN
set_input_delay {*}$core_edge -max 285 [get_ports {gin_data* gin_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {gin_data* gin_valid}]
set_output_delay {*}$core_edge -max 285 [get_ports gin_ready]
set_output_delay {*}$core_edge -min 0 [get_ports gin_ready]

# POTENTIAL-OUT
set_input_delay {*}$core_edge -max 355 [get_ports pout_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pout_ready]
set_output_delay {*}$core_edge -max 355 [get_ports {pout_data* pout_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {pout_data* pout_valid}]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN
# Chains 0 to 17 shift on clk and chain 18 on pclk, each with a third of the shift period at the pins.
set core_chains {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend core_chains scan_in\[$bit\]
}
set_input_delay {*}$core_edge -max 3300 [get_ports $core_chains]
set_input_delay {*}$core_edge -min 0 [get_ports $core_chains]
set_output_delay {*}$core_edge -max 3300 [get_ports [string map {scan_in scan_out} $core_chains]]
set_output_delay {*}$core_edge -min 0 [get_ports [string map {scan_in scan_out} $core_chains]]
set_input_delay {*}$apb_edge -max 3300 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_edge -max 3300 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[18]}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_edge -max 3300 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$apb_edge -max 3300 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
} else {
    # Scan data is dead while scan_en is low, and shift mode times these pins against the 10 ns clocks.
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# RESETS
# Each reset is asynchronous at its pin. rst_n reaches only its synchronizer and gets one core period
# to it. presetn also holds apb_pready low through one gate while the APB master is in reset, and gets
# half the APB period, which leaves apb_pready 1 ns inside its 4.0 ns output budget.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Every path between clk and pclk ends at a synchronizer or at a held word qualified by a synchronized
# request. In function each is bounded to one core period, which keeps the words settled well ahead of
# the request, and has no hold check. In shift both clocks run at 10 ns and each chain stays in its own
# domain; scan_en, timed against both clocks above, is then the one signal that reaches both, and the
# bound between the clocks is the shift period.
if {$mode eq "shift"} {
    set crossing_bound 10000
} else {
    set crossing_bound $core_period
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
