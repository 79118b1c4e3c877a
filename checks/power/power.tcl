set result $::env(CHECK_RESULT)
set_thread_count $::env(THREADS)
file mkdir [file dirname $result]

proc names {objects} { lmap object $objects { get_full_name $object } }

# DESIGN
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design pme_top
set slices [get_cells -filter "ref_name == pme_slice" *]
if {[llength $slices] != 8} { error "power: [llength $slices] slice instances, not 8" }
read_spef $::env(CHECK_TOP_SPEF)
foreach slice [names $slices] { read_spef -path $slice $::env(CHECK_SLICE_SPEF) }
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The SRAMs' figures rest on the macro's typical view only, and are reported aside.
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "power: no annotation counts in '$annotation'"
}
report_power -digits 6 > [file rootname $result].txt
report_power -digits 6 -format json > [file rootname $result].json

set channel [open [file rootname $result].json]
set text [read $channel]
close $channel
foreach group {Total Macro Clock Sequential Combinational} {
    set pattern [string map [list GROUP $group] {"GROUP"\s*:\s*\{[^\}]*"total"\s*:\s*([-+0-9.eE]+)}]
    if {![regexp $pattern $text -> power($group)]} { error "power: no $group total in [file rootname $result].json" }
}
set total $power(Total)
set macros $power(Macro)

# CLOCK
# The run's clock period and its root gates come from the activity, the signed-off period from the
# constraints.
set_cmd_units -time ns
set clock [get_clocks -quiet $::env(CHECK_CLOCK)]
if {[llength $clock] != 1} { error "power: no clock $::env(CHECK_CLOCK) in $::env(CHECK_SDC)" }
set channel [open $::env(CHECK_CLOCK_FIGURES)]
set tree [dict create]
while {[gets $channel line] >= 0} { dict set tree {*}$line }
close $channel
foreach key {clock_period_ps root_gates root_gates_stopped} {
    if {![dict exists $tree $key]} { error "power: no $key in $::env(CHECK_CLOCK_FIGURES)" }
}
lassign $::env(CHECK_WINDOW) from to

set channel [open $result w]
puts $channel [list corner $::env(CHECK_CORNER)]
puts $channel [list parasitics $::env(CHECK_PARASITICS)]
puts $channel [list window_ns [list [expr {$from / 1e3}] [expr {$to / 1e3}]]]
puts $channel [list total $total]
puts $channel [list macros $macros]
puts $channel [list standard_cells [expr {$total - $macros}]]
puts $channel [list clock_tree $power(Clock)]
puts $channel [list registers $power(Sequential)]
puts $channel [list logic $power(Combinational)]
puts $channel [list annotated_pct [format %.1f [expr {100.0 * $annotated / ($annotated + $unannotated)}]]]
puts $channel [list sdc_period_ns [get_property $clock period]]
puts $channel [list clock_period_ns [expr {[dict get $tree clock_period_ps] / 1e3}]]
puts $channel [list root_gates [dict get $tree root_gates]]
puts $channel [list root_gates_stopped [dict get $tree root_gates_stopped]]
close $channel
puts "power: [format %.3f [expr {1e3 * ($total - $macros)}]] mW in standard cells"
