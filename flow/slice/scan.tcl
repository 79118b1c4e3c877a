source flow/slice/load.tcl
read_db $build/grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop becomes the scan flop of the same size and threshold, under its own name, so that the chains can
# be stitched by place later. Its scan input stays open until then, and its scan enable takes scan_en.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_en
    incr swapped
}

# Clock gates that synthesis added have their test enable tied low: it takes scan_en too.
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

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { error "scan: [$inst getName] has no scan twin" }
}

# The new flops join the supplies by the grid's rules.
global_connect
puts "scan: $swapped flops swapped to scan flops, $gates clock gates joined to scan_en"
write_db $build/scan.odb
