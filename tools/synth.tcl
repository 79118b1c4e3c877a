proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      [setting SYNTH_TOP]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
set stages   [setting SYNTH_STAGES]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 8]

# LIBRARIES
# The first library sets the units, so the cells' own (ps, fF) come before the macros' (ns, pF).
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set figures [setting SYNTH_FIGURES]
if {$figures ne ""} { set_layout_estimate -figures $figures }

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off checks
# and the equivalence checker pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
set gate [setting SYNTH_CLOCK_GATE]
if {$gate ne ""} {
    set_clock_gating -cells $gate -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 8]
}

# HIERARCHY
# Flat by default; a count by module keeps the named modules.
set modules [setting SYNTH_KEEP_MODULES]
if {$modules ne ""} { set_keep_hierarchy $modules }

# DESIGN
set options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting SYNTH_FILES]
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

if {$stages ne ""} {
    file delete -force $stages
    synthesize -stages $stages
    write_hints $stages
} else {
    synthesize
}

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_cell_usage -flat > $reports/cells_flat.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
