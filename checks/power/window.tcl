lassign $argv name log other

# WINDOW
# From the bench's FIGURE lines, in picoseconds. With a second log both runs must give the same
# window, or the netlist did not follow the RTL.
proc window {name log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp "FIGURE ${name}_from_ns (\[0-9.\]+)" $text -> from] || ![regexp "FIGURE ${name}_to_ns (\[0-9.\]+)" $text -> to]} {
        puts stderr "window: no $name window in $log"
        exit 1
    }
    list [expr {round($from * 1000)}] [expr {round($to * 1000)}]
}

set window [window $name $log]
if {$other ne "" && [window $name $other] ne $window} {
    puts stderr "window: $other gives [window $name $other] ps for the $name window, the RTL $window ps"
    exit 1
}
puts $window
