lassign $argv input scope output top clock
set netlists [lrange $argv 5 end]

# NETLISTS
# modules: module name to a list of {master instance {pin nets ...}}. A bus pin joined to a
# concatenation holds its nets from the highest bit down.
set modules [dict create]
foreach file $netlists {
    set channel [open $file]
    set statement ""
    while {[gets $channel line] >= 0} {
        append statement " " [string trim $line]
        if {![string match *\; $line] && ![string match *endmodule* $line]} continue
        set text [string trim $statement]
        set statement ""
        if {[regexp {^module\s+(\w+)} $text -> name]} {
            set module $name
            dict set modules $module {}
            continue
        }
        if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$} $text -> master instance ports]} continue
        if {$master in {input output inout wire assign reg supply0 supply1}} continue
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)} $ports] {
            set net [string trim $net]
            if {[string match "\{*\}" $net]} {
                set bits [lmap bit [split [string range $net 1 end-1] ,] { string trimleft [string trim $bit] \\ }]
            } else {
                set bits [list [string trimleft $net \\]]
            }
            lappend connections $pin $bits
        }
        dict lappend modules $module [list $master [string trimleft $instance \\] $connections]
    }
    close $channel
}
if {![dict exists $modules $top]} { error "saif_pins: no module $top in $netlists" }

# ACTIVITY BY NET
# nets: scope path to a dict of net name and durations. Every line opens or closes one group, or is
# one net's entry.
set channel [open $input]
set path {}
set groups {}
set nets [dict create]
set duration ""
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
        lappend path [string map {\\ {}} $name]
        lappend groups instance
    } elseif {[regexp {^\((\S+)\s+(\(T0.*\))\)$} $line -> name values]} {
        dict set nets [join $path /] [string map {\\ {}} $name] $values
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(\w+$} $line]} {
        lappend groups other
    } elseif {$line eq ")"} {
        if {[lindex $groups end] eq "instance"} { set path [lrange $path 0 end-1] }
        set groups [lrange $groups 0 end-1]
    }
}
close $channel
if {$duration eq "" || ![dict exists $nets $scope]} { error "saif_pins: no activity under $scope in $input" }

# ACTIVITY BY PIN
# The timer's SAIF reader annotates cell pins, not nets, so each pin takes the durations and toggles
# of the net that it is connected to.
proc escape {name} { regsub -all {[^A-Za-z0-9_]} $name {\\&} }

set channel [open $output w]
proc write_module {module scope} {
    global modules nets channel
    set activity [expr {[dict exists $nets $scope] ? [dict get $nets $scope] : {}}]
    foreach cell [dict get $modules $module] {
        lassign $cell master instance connections
        if {[dict exists $modules $master]} {
            puts $channel "(INSTANCE [escape $instance]"
            write_module $master $scope/$instance
            puts $channel ")"
            continue
        }
        set entries {}
        foreach {pin bits} $connections {
            set width [llength $bits]
            set index $width
            foreach net $bits {
                incr index -1
                set name [expr {$width == 1 ? $pin : "$pin\[$index\]"}]
                if {[dict exists $activity $net]} { lappend entries "([escape $name] [dict get $activity $net])" }
            }
        }
        if {[llength $entries]} { puts $channel "(INSTANCE [escape $instance]\n(NET\n[join $entries \n]\n)\n)" }
    }
}
puts $channel "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION $duration)"
set levels [split $scope /]
foreach level $levels { puts $channel "(INSTANCE [escape $level]" }
write_module $top $scope
foreach level $levels { puts $channel ")" }
puts $channel ")"
close $channel

# ROOT CLOCK GATES
# From the clock port through buffers, inverters and module ports to the first clock gate on each
# branch. Each root gate's clock input must toggle as often as the port, or the tree stops above it.
proc toggles {scope net} {
    global nets
    if {![dict exists $nets $scope $net]} { return -1 }
    if {![regexp {\(TC\s+(\d+)\)} [dict get $nets $scope $net] -> count]} { return -1 }
    return $count
}

set loads [dict create]
dict for {module cells} $modules {
    foreach cell $cells {
        lassign $cell master instance connections
        foreach {pin bits} $connections {
            if {[llength $bits] == 1} { dict lappend loads [list $module [lindex $bits 0]] [list $master $instance $pin $connections] }
        }
    }
}

set roots {}
proc trace {module scope net} {
    global modules loads roots
    if {![dict exists $loads [list $module $net]]} return
    foreach load [dict get $loads [list $module $net]] {
        lassign $load master instance pin connections
        if {[dict exists $modules $master]} {
            trace $master $scope/$instance $pin
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
            trace $module $scope [lindex [dict get $connections Y] 0]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend roots [list $scope/$instance [toggles $scope $net]]
        }
    }
}
trace $top $scope $clock

set port [toggles $scope $clock]
if {$port <= 0} { error "saif_pins: clock $clock does not toggle under $scope in $input" }
set stopped {}
foreach root $roots {
    lassign $root gate count
    if {$count != $port} { lappend stopped $gate }
}
puts [list clock_toggles $port]
puts [list clock_period_ps [format %.1f [expr {2.0 * $duration / $port}]]]
puts [list root_gates [llength $roots]]
puts [list root_gates_stopped [llength $stopped]]
foreach gate [lrange $stopped 0 9] { puts stderr "saif_pins: root gate $gate sees fewer clock edges than $clock" }
