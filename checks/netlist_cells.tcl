lassign $argv top
set files [lrange $argv 1 end]

# CELLS BY MODULE
set keywords {module endmodule input output inout wire assign supply0 supply1 tri reg}
set cells [dict create]
foreach file $files {
    set channel [open $file]
    set statement ""
    while {[gets $channel line] >= 0} {
        append statement " " [string trim $line]
        if {![string match *\; $line] && ![string match *endmodule* $line]} continue
        set words [regexp -inline -all {\S+} $statement]
        set statement ""
        set first [lindex $words 0]
        if {$first eq "module"} {
            regexp {^(\w+)} [lindex $words 1] -> module
            dict set cells $module {}
        } elseif {$first ni $keywords && [regexp {^[A-Za-z_]\w*$} $first] && [info exists module]} {
            dict set cells $module $first [expr {[dict exists $cells $module $first] ? [dict get $cells $module $first] + 1 : 1}]
        }
    }
    close $channel
}
if {![dict exists $cells $top]} { error "netlist_cells: no module $top in $files" }

# CELLS BELOW THE TOP
# A module counts as often as it is placed, and each master prints as its count and name.
proc flatten {module} {
    set total [dict create]
    dict for {master count} [dict get $::cells $module] {
        if {[dict exists $::cells $master]} {
            dict for {leaf number} [flatten $master] { dict incr total $leaf [expr {$count * $number}] }
        } else {
            dict incr total $master $count
        }
    }
    return $total
}

dict for {master count} [flatten $top] { puts "$count $master" }
