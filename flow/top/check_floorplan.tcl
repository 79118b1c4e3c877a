read_db $::env(TOP_CHECK_DB)
set block [ord::get_db_block]
set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}
proc um {value} {
    ord::dbu_to_microns $value
}

# SLICE ROWS
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice"} {
        set box [$inst getBBox]
        lappend slices [list [um [$box yMin]] [um [$box xMin]] $inst]
    }
}
if {[llength $slices] != 8} {
    miss "found [llength $slices] slices instead of 8"
}
set slices [lsort -real -index 0 [lsort -real -index 1 $slices]]
set south [lsort -real -index 1 [lrange $slices 0 3]]
set north [lsort -real -index 1 [lrange $slices 4 7]]
set south_top [um [[[lindex $south 0 2] getBBox] yMax]]
set north_bottom [um [[[lindex $north 0 2] getBBox] yMin]]
puts [format "strip between rows: %.3f um" [expr {$north_bottom - $south_top}]]

# ORIENTATION AND PORT EDGES
# Every slice faces the strip with the edge that holds its signal pins.
foreach row {north south} orientation {R0 MX} {
    foreach entry [set $row] {
        set inst [lindex $entry 2]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            miss "[$inst getName] is [$inst getOrient], the $row row is $orientation"
        }
        set edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set pin [$iterm getBBox]
                if {[$pin yMin] > $edge || [$pin yMax] < $edge} {
                    miss "[$inst getName]/[[$iterm getMTerm] getName] is not on the edge facing the strip"
                    break
                }
            }
        }
    }
}

# CHANNELS
foreach row {north south} {
    set previous ""
    foreach entry [set $row] {
        set box [[lindex $entry 2] getBBox]
        if {$previous ne ""} {
            set channel [expr {[um [$box xMin]] - $previous}]
            puts [format "$row channel: %.3f um" $channel]
            if {$channel > 12.0 || $channel < 0} {
                miss [format "$row channel of %.3f um, limit 12 um" $channel]
            }
        }
        set previous [um [$box xMax]]
    }
}

# PIN SIDES
set die [$block getDieArea]
set apb_left [um [[[lindex $north 1 2] getBBox] xMax]]
set apb_right [um [[[lindex $north 2 2] getBBox] xMin]]
proc side_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [side_of $box $die]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > 7} {
        miss "$name is on [[$box getTechLayer] getName], above M7"
    }
    switch -glob $name {
        gin_* { set want west; set inside [expr {$y > $south_top && $y < $north_bottom}] }
        pout_* { set want east; set inside [expr {$y > $south_top && $y < $north_bottom}] }
        apb_* { set want north; set inside [expr {$x > $apb_left && $x < $apb_right}] }
        clk - rst_n - pclk - presetn - scan_* { set want north; set inside 1 }
        default { miss "$name has no expected side"; continue }
    }
    if {$side ne $want || !$inside} {
        miss [format "%s is on the %s edge at (%.2f, %.2f), expected %s" $name $side $x $y $want]
    }
    incr counted
}
puts "pins checked: $counted"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set highest [$block getMaxRoutingLayer]
if {$highest <= 0 || $highest > $top_level} {
    miss "the highest signal routing layer is level $highest, limit M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            miss "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}

if {$misses} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: pass"
