# NEAR ROW CROSSING
# Every wire between the central channel and the south row's pin channels, and every port wire, crosses
# the row's inner edge on M5, or on M3 inside a pin channel. Count the route guides across a line 1.5 um
# inside the row, since the gcells that straddle the edge itself also hold the central channel's wires.
set edge 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set top [[$inst getBBox] yMax]
    if {$edge == 0 || $top < $edge} { set edge $top }
}
set line [expr {$edge - [ord::microns_to_dbu 1.5]}]
set tech [ord::get_db_tech]
set crossings [dict create M3 0 M5 0]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        if {[dict exists $crossings $layer] && [$box yMin] < $line && [$box yMax] > $line} {
            dict incr crossings $layer
        }
    }
}

# Tracks across the edge: the whole width on M5, the pin channels on M3, less the tracks under supply straps.
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set east_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY" && [[$inst getBBox] yMax] == $edge} {
        lappend east_edges [[$inst getBBox] xMax]
    }
}
set strapped 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5" && [$shape yMin] < $line && [$shape yMax] > $line} {
                set strapped [expr {$strapped + [ord::dbu_to_microns [$shape getDX]] + 0.072}]
            }
        }
    }
}
set pitch_m5 [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set pitch_m3 [ord::dbu_to_microns [[$tech findLayer M3] getPitch]]
set capacity_m5 [expr {int(($width - $strapped) / $pitch_m5)}]
set capacity_m3 [expr {int([llength $east_edges] * $pin_channel / $pitch_m3)}]
set used [expr {[dict get $crossings M5] + [dict get $crossings M3]}]
set capacity [expr {$capacity_m5 + $capacity_m3}]

set out [open $reports/${crossing_stage}_crossing.txt w]
foreach stream [list stdout $out] {
    puts $stream [format "near row inner edge at y = %.3f um" [ord::dbu_to_microns $edge]]
    puts $stream [format "M5: %d of %d tracks (%.1f%%), %.1f um under straps" [dict get $crossings M5] $capacity_m5 \
        [expr {100.0 * [dict get $crossings M5] / $capacity_m5}] $strapped]
    puts $stream [format "M3: %d of %d tracks in %d pin channels" [dict get $crossings M3] $capacity_m3 [llength $east_edges]]
    puts $stream [format "together: %d of %d vertical tracks (%.1f%%)" $used $capacity [expr {100.0 * $used / $capacity}]]
}
close $out
