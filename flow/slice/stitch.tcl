source flow/slice/load.tcl
read_db $build/global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "stitch: [$inst getName] already has a scan input" }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set half [expr {([llength $flops] + 1) / 2}]

# CHAIN ORDER
# Chain 0 takes the west half of the flops and chain 1 the east half, each from its scan input at a corner
# of the port edge. Each half is cut into an even number of columns of equal count, walked up and down in
# turn from the outer column, so that both chains end at the bottom next to their outputs in the middle.
set columns 12
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lreverse [lrange $flops $half end]]]
set chains {}
foreach members $halves {
    set order {}
    set size [expr {int(ceil([llength $members] / double($columns)))}]
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $members [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set slice [lsort -integer -index 2 $slice]
        if {$column % 2} { set slice [lreverse $slice] }
        foreach flop $slice { lappend order [lindex $flop 0] }
    }
    lappend chains $order
}

# A chain ending on a synchronizer's first stage would break the crossing's stage count. The slice
# holds no synchronizer, so stop if one ever shows up at an end.
foreach order $chains {
    if {[string match -nocase *sync* [[lindex $order end] getName]]} { error "stitch: chain ends on [[lindex $order end] getName]" }
}

# Output net of a flop, made if the flop drives nothing yet
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
        $term connect $net
    }
    return $net
}

# Buffer placed at a port, between two nets
proc port_buffer {name port from to} {
    set inst [odb::dbInst_create [ord::get_db_block] $::buffer $name]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core [[ord::get_db_block] getCoreArea]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# STITCHING
# Each scan input reaches its chain's first flop through a buffer at the port. The scan outputs leave
# synthesis as buffers from a tie cell: each buffer takes its chain's last flop instead, and a tie cell
# left without loads goes.
foreach order $chains index {0 1} {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $port_net
    }
    set in_net [odb::dbNet_create $block scan_in_buffered_$index]
    port_buffer scan_in_buffer_$index $scan_in $port_net $in_net

    set previous $in_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set scan_out [$block findBTerm scan_out\[$index\]]
    set out_net [$scan_out getNet]
    set drivers [lmap term [$out_net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
    set driver [[lindex $drivers 0] getInst]
    if {[llength $drivers] != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
        error "stitch: scan_out\[$index\] is not driven by one buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    set loads [lmap term [$tie_net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {![llength $loads]} {
        foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
        odb::dbNet_destroy $tie_net
    }
    puts [format "stitch: chain %d from %s to %s, %d flops" $index [[lindex $order 0] getName] \
        [[lindex $order end] getName] [llength $order]]
}

global_connect
write_db $build/stitch.odb
