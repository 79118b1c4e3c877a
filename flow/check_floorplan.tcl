source flow/slice/load.tcl
set failures 0
proc check {what ok detail} {
    puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $what $detail]
    if {!$ok} { incr ::failures }
}

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

set stage $::env(CHECK_STAGE)
set most $::env(CHECK_UTILIZATION)
read_db $build/$stage.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
puts "== $stage.odb"

# UTILIZATION
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
        if {[string match DFF* [$master getName]]} { lappend plain_flops [$inst getName] }
        if {[string match SDF* [$master getName]]} { incr flops }
    }
}
set utilization [expr {$cell_area / ([area $core] - $macro_area)}]
check "utilization" [expr {$utilization <= $most}] [format "%.1f%% of the core less macros, at most %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $most}]]

# SCAN FLOPS
check "scan flops" [expr {[llength $plain_flops] == 0 && $flops > 0}] \
    "$flops scan flops, [llength $plain_flops] plain ones [lrange $plain_flops 0 2]"
set scan_en [[$block findBTerm scan_en] getNet]
set open 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} { incr open }
}
check "scan enables" [expr {$open == 0}] "$open scan or gate enables without a net"

# SUPPLIES
set unpowered {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend unpowered [$inst getName] }
    }
}
set unpowered [lsort -unique $unpowered]
check "supply pins" [expr {[llength $unpowered] == 0}] "[llength $unpowered] cells with a supply pin off its net: [lrange $unpowered 0 2]"

# MACRO PAIRS
# Each macro turned MY (R180 in the north row) faces one turned R0 (MX) across a pin channel of 3 to
# 5 um, at the same height.
set unpaired {}
set west [lmap inst $macros { if {[$inst getOrient] in {MY R180}} { set inst } else continue }]
set east [lmap inst $macros { if {[$inst getOrient] in {R0 MX}} { set inst } else continue }]
foreach inst $macros {
    if {[$inst getOrient] ni {MY R0 R180 MX}} { lappend unpaired "[$inst getName] [$inst getOrient]" }
}
foreach inst $west {
    set box [$inst getBBox]
    set partner ""
    foreach other $east {
        set gap [microns [expr {[[$other getBBox] xMin] - [$box xMax]}]]
        if {[[$other getBBox] yMin] == [$box yMin] && $gap >= 3.0 && $gap <= 5.0} { set partner $other }
    }
    if {$partner eq ""} { lappend unpaired [$inst getName] }
}
check "macro pairs" [expr {[llength $macros] == 20 && [llength $west] == 10 && [llength $unpaired] == 0}] \
    "[llength $west] MY or R180 beside [llength $east] R0 or MX, unpaired: [lrange $unpaired 0 2]"

# The influence macros close each row at the east end.
set rightmost {}
foreach inst $macros { lappend rightmost [list [[$inst getBBox] xMax] [string map {\\ {}} [$inst getName]]] }
set rightmost [lrange [lsort -integer -decreasing -index 0 $rightmost] 0 3]
set influence [lmap pair $rightmost { if {[regexp $::env(SLICE_INFLUENCE) [lindex $pair 1]]} { set pair } else continue }]
check "influence at east end" [expr {[llength $influence] == 4}] "[llength $influence] of the 4 easternmost macros"

# KEEP-OUTS
# No cell stands within the halo around a macro.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[$keep overlaps [[$cell getBBox] getBox]]} { lappend intruders [$cell getName] }
    }
}
check "macro keep-outs" [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $::env(MACRO_HALO) um of a macro"

# Every pin channel holds an M5 strap of each supply along its length, since its short rows meet no
# other. A strap ends on the last rail it feeds, within two rows of the channel's ends.
set slack [ord::microns_to_dbu 0.54]
set dry {}
foreach inst $west {
    set box [$inst getBBox]
    set from [expr {[$box xMax] + $halo}]
    set to [expr {$from + [ord::microns_to_dbu 3.0]}]
    foreach supply {VDD VSS} {
        set found 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape xMin] >= $from \
                    && [$shape xMax] <= $to && [$shape yMin] <= [$box yMin] + $slack \
                    && [$shape yMax] >= [$box yMax] - $slack} { set found 1 }
            }
        }
        if {!$found} { lappend dry "[$inst getName] $supply" }
    }
}
check "pin channel straps" [expr {[llength $dry] == 0}] "[llength $dry] channels lack a strap: [lrange $dry 0 1]"

# PINS
# Every port is on the south edge on M5, and the clock at its middle.
set die [$block getDieArea]
set astray {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getName] ne "M5"} {
                lappend astray [$term getName]
            }
            if {[$term getName] eq "clk"} {
                set clock_offset [microns [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
            }
        }
    }
}
check "pins on south edge, M5" [expr {[llength $astray] == 0}] "[llength $astray] off it: [lrange $astray 0 2]"
if {![info exists clock_offset]} { set clock_offset inf }
check "clock pin at the middle" [expr {$clock_offset <= 1.0}] "[format %.2f $clock_offset] um from the middle"

# ROUTING LAYERS
# Nothing above M6: pins and supply wires, and signal wires once they are routed.
set top_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$term getName] }
        }
    }
}
check "nothing above M6" [expr {[llength $high] == 0}] "[llength [lsort -unique $high]] nets or pins above: [lrange [lsort -unique $high] 0 2]"

puts "$failures misses"
if {$failures} { exit 1 }
