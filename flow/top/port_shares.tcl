# SLICE PORT SHARES FROM FLAT TIMING OF BOTH ROUTED LEVELS
# One session at the slow corner, with a routed top and a routed slice linked flat, each slice with the
# slice's parasitics, under the top's constraints at the period in the environment. For every slice pin
# it writes how much of the period the top's side takes, counted as the slice's own constraints count
# a port budget: from the mean clock arrival at the slice's registers.
#   input:  arrival at the slice pin less that mean
#   output: that mean plus the period, less the uncertainty, less the time required at the slice pin
# The result has one line for each slice pin name, with its worst over the eight slices and that
# copy's flat setup slack, so that the slice's own side is what is left of the period:
#   direction pin top_side_ps share slice flat_slack_ps
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pme_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == pme_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} { error "port shares: [llength $slices] slice instances, not 8" }
read_spef $::env(TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
set uncertainty 21.0
report_worst_slack -max

# Early and late arrival or requirement of clk's rising-edge data at a pin, from the timer's own report;
# empty where clk reaches none, or where the timer refuses the pin (a constant under case analysis),
# which is then named in the log.
proc clk_times {command pin} {
    if {[catch {with_output_to_variable text [list $command -digits 3 [get_full_name $pin]]} message]} {
        puts "port shares: no $command at [get_full_name $pin]: $message"
        return {}
    }
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*\(clk \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> re rl fe fl]} continue
        foreach value [list $re $rl $fe $fl] {
            if {$value ne "---" && ![string is double -strict $value]} { error "port shares: unread time '$value' in: $line" }
        }
        lappend found [list $re $rl $fe $fl]
    }
    return $found
}

# Mean clock arrival at each slice's registers, midway between early and late
set means {}
foreach slice $slices {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $slice/* $name]} continue
        foreach times [clk_times report_arrival $pin] {
            lassign $times re rl
            if {$re eq "---"} continue
            set sum [expr {$sum + ($re + $rl) / 2.0}]
            incr count
            break
        }
    }
    if {$count < 1000} { error "port shares: $count register clock pins with a clk arrival in $slice" }
    dict set means $slice [expr {$sum / $count}]
    puts [format "port shares: %s mean clock arrival %.1f ps over %d registers" $slice [dict get $means $slice] $count]
}

# The top's side of every slice pin
set worst {}
set unconstrained 0
foreach slice $slices {
    set mean [dict get $means $slice]
    foreach pin [get_pins $slice/*] {
        set port [string range [get_full_name $pin] [string length $slice/] end]
        if {$port in {clk}} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set times [clk_times report_arrival $pin]
            if {![llength $times]} { incr unconstrained; continue }
            set side -1e9
            foreach t $times {
                foreach late [lmap {early late} [lrange $t 0 3] { set late }] {
                    if {$late ne "---"} { set side [expr {max($side, $late - $mean)}] }
                }
            }
        } else {
            set times [clk_times report_required $pin]
            if {![llength $times]} { incr unconstrained; continue }
            set side -1e9
            foreach t $times {
                foreach late [lmap {early late} [lrange $t 0 3] { set late }] {
                    if {$late ne "---"} { set side [expr {max($side, $mean + $period - $uncertainty - $late)}] }
                }
            }
        }
        if {$side == -1e9} { incr unconstrained; continue }
        if {![dict exists $worst $port] || $side > [lindex [dict get $worst $port] 1]} {
            dict set worst $port [list $direction $side $slice [get_property $pin slack_max]]
        }
    }
}
set channel [open $::env(PORT_SHARES_OUT) w]
dict for {port record} $worst {
    lassign $record direction side slice slack
    puts $channel [format "%s %s %.1f %.4f %s %.1f" $direction $port $side [expr {$side / $period}] $slice $slack]
}
close $channel
puts "port shares: [dict size $worst] slice pins written to $::env(PORT_SHARES_OUT), $unconstrained pin copies without a clk time"
