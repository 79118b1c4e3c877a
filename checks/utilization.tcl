set result $::env(CHECK_RESULT)
file mkdir [file dirname $result]
proc microns {dbu} { ord::dbu_to_microns $dbu }
proc area {box} { expr {[microns [$box dx]] * [microns [$box dy]]} }

if {[info exists ::env(CHECK_DEF)]} {
    # CHANNELS
    # The top's layout as written, with the slice as its abstract. Slices that share a row are sorted
    # west to east, and each gap is the distance between neighbouring outlines.
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    read_def $::env(CHECK_DEF)
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "pme_slice"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set channels {}
    dict for {y slices} $rows {
        set slices [lsort -integer -index 0 $slices]
        foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
            lappend channels [format %.3f [microns [expr {[lindex $east 0] - [lindex $west 1]}]]]
        }
    }
    set figures [list channels $channels rows [dict size $rows]]
} else {
    # UTILIZATION
    # Standard cells over the core less the macros, with taps and fill left out.
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
        }
    }
    set utilization [expr {100.0 * $cell_area / ([area [$block getCoreArea]] - $macro_area)}]
    set figures [list utilization [format %.2f $utilization] cell_area [format %.1f $cell_area] macro_area [format %.1f $macro_area]]
}

set channel [open $result w]
foreach {key value} $figures { puts $channel [list $key $value] }
close $channel
puts "utilization: $figures"
