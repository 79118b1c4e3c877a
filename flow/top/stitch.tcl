source [file join [file dirname [info script]] load.tcl]
open_stage 4_global
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# CLOCK DOMAINS
# A flop's clock comes from its clock port straight or through a clock gate.
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm CLK] getNet]
    }
    error "stitch: no clock port found for [$inst getName]"
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "stitch: [$inst getName] already has a scan input" }
    set box [$inst getBBox]
    dict lappend flops [domain_of $inst] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# The strip is cut into bands along its length, walked out and back in turn, so that each chain leaves
# and returns at the same end. The clk flops form two chains, west and east of the middle flop.
proc band_order {members bands} {
    set low [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
    set high [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    set height [expr {max(1, ($high - $low + 1) / double($bands))}]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set taken [lmap member $members {
            set index [expr {min($bands - 1, int(([lindex $member 2] - $low) / $height))}]
            if {$index == $band} { set member } else continue
        }]
        set taken [lsort -integer -index 1 $taken]
        if {$band % 2} { set taken [lreverse $taken] }
        foreach member $taken { lappend order [lindex $member 0] }
    }
    return $order
}

# The second stage of a synchronizer follows its first stage straight, so that the first stage feeds
# nothing else, and no chain ends on a first stage.
proc keep_synchronizers {order} {
    set names {}
    foreach inst $order { dict set names [$inst getName] $inst }
    set moved {}
    foreach inst $order {
        set name [$inst getName]
        if {[string first sync_stage1 $name] < 0} continue
        set second [string map {sync_stage1 sync_stage2} $name]
        if {[dict exists $names $second]} { dict set moved [dict get $names $second] $inst }
    }
    set result {}
    foreach inst $order {
        if {[dict exists $moved $inst]} continue
        lappend result $inst
        dict for {second first} $moved {
            if {$first eq $inst} { lappend result $second }
        }
    }
    if {[string first sync_stage1 [[lindex $result end] getName]] >= 0} {
        set result [linsert [lrange $result 0 end-1] end-1 [lindex $result end]]
    }
    return $result
}

set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set half [expr {[llength $core_flops] / 2}]
set chains [dict create \
    16 [keep_synchronizers [band_order [lrange $core_flops 0 [expr {$half - 1}]] 16]] \
    17 [keep_synchronizers [band_order [lrange $core_flops $half end] 16]] \
    18 [keep_synchronizers [band_order [dict get $flops pclk] 8]]]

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

# STITCHING
# Each scan input reaches its chain's first flop through a buffer beside that flop. The scan outputs
# leave synthesis as buffers from a tie cell: each buffer takes its chain's last flop instead, and the
# tie cell goes once it has no loads.
dict for {index order} $chains {
    set scan_in [$block findBTerm scan_in\[$index\]]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $port_net
    }
    set in_net [odb::dbNet_create $block scan_in_buffered_$index]
    set inst [odb::dbInst_create $block $buffer scan_in_buffer_$index]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $in_net
    $inst setLocation {*}[[lindex $order 0] getLocation]
    $inst setPlacementStatus PLACED

    set previous $in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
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
save_stage 4_stitch
