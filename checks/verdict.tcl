set check [lindex $argv 0]
set inputs [lrange $argv 1 end]

proc verdict {name pass text} {
    puts "$name: [expr {$pass ? "PASS" : "FAIL"}], $text"
    exit [expr {$pass ? 0 : 1}]
}

proc read_figures {file} {
    if {![file exists $file]} { error "no figures in $file" }
    set channel [open $file]
    set figures [dict create]
    while {[gets $channel line] >= 0} { dict set figures [lindex $line 0] [lindex $line 1] }
    close $channel
    return $figures
}

# Each level's parasitics, extracted from its routing or estimated from its placement
proc parasitics_note {figures} {
    return "parasitics [dict get $figures parasitics]"
}

# A session of the slice alone is named as such.
proc check_name {name figures} {
    if {[dict get $figures design] eq "pme_slice"} { return "$name slice" }
    return $name
}

switch $check {
    sim {
        # A simulation's own verdict line, which counts only with a clean exit.
        lassign $inputs name status log
        set line ""
        if {[file exists $log]} {
            set channel [open $log]
            while {[gets $channel text] >= 0} {
                if {[string match "$name: PASS*" $text] || [string match "$name: FAIL*" $text]} { set line $text }
            }
            close $channel
        }
        if {$line eq ""} { verdict $name 0 "the simulation ended without a verdict (exit $status), see $log" }
        if {$status != 0} { verdict $name 0 "the simulation exited with status $status (see $log), although it printed: $line" }
        puts $line
        exit [expr {$status == 0 && [string match "$name: PASS*" $line] ? 0 : 1}]
    }
    timing {
        # Setup and hold slack of every mode and corner of the flat design.
        set worst_setup ""
        set worst_hold ""
        foreach file $inputs {
            set figures [read_figures $file]
            set where "[dict get $figures mode] [dict get $figures corner]"
            foreach side {setup hold} {
                set slack [dict get $figures ${side}_wns]
                upvar 0 worst_$side worst
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $where [dict get $figures ${side}_tns]] }
            }
        }
        set clocks [expr {[dict get $figures clock_tree] ? "propagated clocks" : "ideal clocks, as no clock tree is built"}]
        verdict [check_name flat-timing $figures] [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}] [format \
            "worst setup slack %.1f ps (%s, TNS %.1f), worst hold slack %.1f ps (%s, TNS %.1f), %d sessions, %s, %s" \
            {*}$worst_setup {*}$worst_hold [llength $inputs] $clocks [parasitics_note $figures]]
    }
    clock {
        # Insertion and skew of clk at each corner, and the slew at the tree's pins against any SDC limit.
        lassign $inputs insertion_limit skew_limit
        set worst_insertion ""
        set worst_skew ""
        set slew_text "no SDC sets set_max_transition -clock_path"
        set pass 1
        set missing {}
        foreach file [lrange $inputs 2 end] {
            set figures [read_figures $file]
            set where "[dict get $figures mode] [dict get $figures corner]"
            if {![dict get $figures clock_tree]} {
                lappend missing $where
                continue
            }
            if {[dict get $figures clock_slew_limit] ne ""} {
                lassign [dict get $figures clock_slew_max] slew pin
                set over [dict get $figures clock_slew_over]
                if {$over} { set pass 0 }
                if {![info exists slew_worst] || $slew > [lindex $slew_worst 0]} {
                    set slew_worst [list $slew $pin $where [dict get $figures clock_slew_limit] $over [dict get $figures clock_tree_pins]]
                }
            }
            if {[dict get $figures mode] ne "func"} continue
            lassign [dict get $figures insertion_max] latest latest_pin
            lassign [dict get $figures insertion_min] earliest
            set skew [expr {$latest - $earliest}]
            if {$worst_insertion eq "" || $latest > [lindex $worst_insertion 0]} { set worst_insertion [list $latest $where] }
            if {$worst_skew eq "" || $skew > [lindex $worst_skew 0]} { set worst_skew [list $skew $where] }
        }
        if {[llength $missing]} {
            lassign [dict get $figures widest_clock_net] net loads
            verdict [check_name clock-tree $figures] 0 "no clock tree in [join $missing {, }]: net $net drives $loads pins"
        }
        if {[info exists slew_worst]} {
            lassign $slew_worst slew pin where limit over pins
            set slew_text [format "clock slew at most %.1f ps at %s (%s) against %s ps, %d of %d tree pins over" $slew $pin $where $limit $over $pins]
        }
        set pass [expr {$pass && [lindex $worst_insertion 0] <= $insertion_limit && [lindex $worst_skew 0] <= $skew_limit}]
        verdict [check_name clock-tree $figures] $pass [format "insertion at most %.1f ps (%s, limit %s), skew at most %.1f ps (%s, limit %s), %s, %s" \
            {*}$worst_insertion $insertion_limit {*}$worst_skew $skew_limit $slew_text [parasitics_note $figures]]
    }
    utilization {
        # The slice at its floorplan and at the end, and the channels between neighbouring slices.
        lassign $inputs start tolerance channel_limit floorplan final channels
        set at_start [dict get [read_figures $floorplan] utilization]
        set at_end [dict get [read_figures $final] utilization]
        set widths [dict get [read_figures $channels] channels]
        if {[llength $widths] != 6} { verdict utilization 0 "[llength $widths] channels between slices in a row, not 6" }
        set widest [tcl::mathfunc::max {*}$widths]
        set pass [expr {abs($at_start - $start) <= $tolerance && $widest <= $channel_limit}]
        verdict utilization $pass [format "slice %.1f%% at the floorplan (%s%% +/- %s) and %.1f%% at the end, channels between slices %.2f to %.2f um (at most %s)" \
            $at_start $start $tolerance $at_end [tcl::mathfunc::min {*}$widths] $widest $channel_limit]
    }
    slvt {
        # Share of SLVT cells among the standard cells, taps and fill aside, from per-master counts.
        set limit [lindex $inputs 0]
        set pass 1
        set parts {}
        foreach {level file} [lrange $inputs 1 end] {
            set slvt 0
            set cells 0
            set channel [open $file]
            while {[gets $channel line] >= 0} {
                lassign $line count master
                if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
                if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
                incr cells $count
                if {$flavour eq "SL"} { incr slvt $count }
            }
            close $channel
            if {$cells == 0} { verdict slvt-share 0 "no standard cells in $file" }
            set share [expr {100.0 * $slvt / $cells}]
            if {$share > $limit} { set pass 0 }
            lappend parts [format "%s %.1f%% (%d of %d)" $level $share $slvt $cells]
        }
        verdict slvt-share $pass "SLVT cells [join $parts {, }], at most $limit%"
    }
    power {
        # Standard-cell power in the idle window against the workload window. Both runs must clock every
        # root gate at the signed-off period.
        lassign $inputs limit workload idle
        set full [read_figures $workload]
        set rest [read_figures $idle]
        set ratio [expr {100.0 * [dict get $rest standard_cells] / [dict get $full standard_cells]}]
        set coverage [expr {min([dict get $full annotated_pct], [dict get $rest annotated_pct])}]
        set clocked 1
        foreach figures [list $full $rest] {
            set period [dict get $figures sdc_period_ns]
            if {abs([dict get $figures clock_period_ns] - $period) > 0.01 * $period} { set clocked 0 }
            if {[dict get $figures root_gates] == 0 || [dict get $figures root_gates_stopped] > 0} { set clocked 0 }
        }
        lassign [dict get $full window_ns] from to
        verdict idle-power [expr {$ratio <= $limit && $coverage >= 95 && $clocked}] [format \
            "idle %.2f mW against %.2f mW at full load, %.1f%% (at most %s%%), SRAMs aside, idle clock tree %.2f mW with %d of %d root gates clocked at %.3f ns (constraints %.3f ns), full load from %.1f to %.1f ns, %s corner, %.1f%% of pins annotated, %s" \
            [expr {1e3 * [dict get $rest standard_cells]}] [expr {1e3 * [dict get $full standard_cells]}] $ratio $limit \
            [expr {1e3 * [dict get $rest clock_tree]}] [expr {[dict get $rest root_gates] - [dict get $rest root_gates_stopped]}] \
            [dict get $rest root_gates] [dict get $rest clock_period_ns] [dict get $rest sdc_period_ns] $from $to \
            [dict get $full corner] $coverage [parasitics_note $full]]
    }
    default {
        error "verdict: no check $check"
    }
}
