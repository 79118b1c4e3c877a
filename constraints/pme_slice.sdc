set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "pme_slice.sdc: unknown mode $mode" }

# CLOCK
# The base's period is 709 ps; the 1.5 GHz speed grade gives 666 ps through PME_PERIOD_PS, in the flow's
# environment and in its sign-off configuration's mode variables.
set func_period 709
if {[info exists ::env(PME_PERIOD_PS)]} { set func_period $::env(PME_PERIOD_PS) }
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $func_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds both scan controls high and function holds them low, so each mode times only its own paths.
# The layout leaves them free instead, so that its hold repair also sees the shift paths. scan_en then
# settles within the shift clock's 10 ns, so its setup at the functional period is not repaired.
if {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_en scan_mode}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take twice the cells' derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORTS
set reset [get_ports rst_n]
set inputs [delete_from_list [all_inputs -no_clocks] $reset]
set outputs [all_outputs]

# Timing views are written without the drivers, which the model would otherwise fold into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 2 $outputs

# Every slice port is registered on both sides, and the top's side takes 60% of the period in the base.
# The speed grade gives its own shares: PME_PORT_SHARE for every port, PME_PORT_SHARES as pairs of a
# port pattern and its share for the port groups that differ, and PME_RESET_SHARE. Each share is the
# top's side of that group in flat timing of both routed levels at the speed grade's period, from the
# slice pin to the mean clock arrival at the slice's registers (see the speed grade's port shares in
# the physical plan).
set port_share 0.6
set reset_share 0.3
set group_shares {}
if {[info exists ::env(PME_PORT_SHARE)]} { set port_share $::env(PME_PORT_SHARE) }
if {[info exists ::env(PME_RESET_SHARE)]} { set reset_share $::env(PME_RESET_SHARE) }
if {[info exists ::env(PME_PORT_SHARES)]} { set group_shares $::env(PME_PORT_SHARES) }
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$port_share * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
set output_names [lmap port $outputs { get_full_name $port }]
foreach {pattern share} $group_shares {
    set group [get_ports $pattern]
    if {![llength $group]} { error "pme_slice.sdc: no port matches $pattern" }
    set group_inputs {}
    set group_outputs {}
    foreach port $group {
        if {[get_full_name $port] in $output_names} { lappend group_outputs $port } else { lappend group_inputs $port }
    }
    if {[llength $group_inputs]} { set_input_delay {*}$outside -max [expr {$share * $period}] $group_inputs }
    if {[llength $group_outputs]} { set_output_delay {*}$outside -max [expr {$share * $period}] $group_outputs }
}

# The reset leaves the top's reset pipeline from a register beside the slice and reaches every
# register here unregistered, so its tree inside takes 70% of the period.
set_input_delay {*}$outside -max [expr {$reset_share * $period}] $reset
set_input_delay {*}$outside -min 0 $reset
