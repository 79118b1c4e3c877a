source [file join [file dirname [info script]] load.tcl]
open_stage 3_pdn
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop becomes the scan flop of the same size and threshold under its own name, with its scan
# enable on scan_en. Its scan input stays open until the chains are stitched by place.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low: it takes scan_en too.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net eq $scan_en} continue
    if {$net ne "NULL"} {
        set drivers [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength $drivers] != 1 || ![string match TIELO* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            error "scan: [$inst getName] has a test enable that is neither scan_en nor tied low"
        }
        $enable disconnect
    }
    $enable connect $scan_en
    incr gates
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { error "scan: [$inst getName] has no scan twin" }
}

global_connect
puts "scan: $swapped flops swapped to scan flops, $gates clock gates joined to scan_en"
save_stage 3_scan
