lassign $argv model_dir output

# MODELS
# The kit ships RVT models only and repeats its primitives in every file, so the primitives are
# kept once and each module is written again under the L and SL names.
set primitives [dict create]
set modules {}
foreach file [lsort [glob -directory $model_dir *.v]] {
    if {[file tail $file] eq "dff.v"} continue   ;# the platform's own copies of the flops
    set channel [open $file]
    set block {}
    set kind ""
    while {[gets $channel line] >= 0} {
        if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} { set block {} }
        if {$kind eq ""} continue
        lappend block $line
        if {[regexp "^\\s*end$kind\\M" $line]} {
            if {$kind eq "primitive" && ![dict exists $primitives $name]} {
                dict set primitives $name [join $block \n]
            } elseif {$kind eq "module" && [string match *_ASAP7_75t_R $name]} {
                lappend modules [join $block \n]
            }
            set kind ""
        }
    }
    close $channel
}
if {![llength $modules]} { error "no cell models in $model_dir" }

set channel [open $output w]
puts $channel "// Written by checks/cell_models.tcl from $model_dir"
puts $channel "`timescale 1ns/10ps"
dict for {name block} $primitives { puts $channel "$block\n" }
foreach flavour {R L SL} {
    foreach block $modules {
        puts $channel "[regsub -all {_ASAP7_75t_R\M} $block _ASAP7_75t_$flavour]\n"
    }
}
close $channel
puts "cell models: [llength $modules] cells in 3 flavours, [dict size $primitives] primitives"
