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
# The SRAMs' figures rest on the macro's typical view only, and are left out.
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
foreach group {Total Macro} {
    set pattern [string map [list GROUP $group] {"GROUP"\s*:\s*\{[^\}]*"total"\s*:\s*([-+0-9.eE]+)}]
    if {![regexp $pattern $text -> power($group)]} { error "power: no $group total in [file rootname $result].json" }
}
set total $power(Total)
set macros $power(Macro)
set channel [open $result w]
puts $channel [list corner $::env(CHECK_CORNER)]
puts $channel [list parasitics $::env(CHECK_PARASITICS)]
puts $channel [list total $total]
puts $channel [list macros $macros]
puts $channel [list standard_cells [expr {$total - $macros}]]
puts $channel [list annotated_pct [format %.1f [expr {100.0 * $annotated / ($annotated + $unannotated)}]]]
close $channel
puts "power: [format %.3f [expr {1e3 * ($total - $macros)}]] mW in standard cells"
