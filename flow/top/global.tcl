source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan
set_dont_use $::env(DONT_USE)

# STRIP
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set strip_low 1e9
set strip_high 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set strip_low [expr {min($strip_low, [$box yMin])}]
    set strip_high [expr {max($strip_high, [$box yMax])}]
}
# PLACEMENT GUIDES
# Registers alone keep their module's name, so each guide takes a unit's registers by name, together
# with the logic that feeds only them. A region keeps every other cell out, so a register without its
# logic would leave that logic stacked at the region's edge. Logic shared with other units stays free.
proc holds_state {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]
        || [string match {ICG*} [$master getName]]}
}

proc feeds_only {inst region} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[$sink getInst] getRegion] ne $region} {
                return 0
            }
        }
    }
    return 1
}

proc take_cone {region registers} {
    set stack $registers
    set taken 0
    while {[llength $stack]} {
        set stack [lassign $stack inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                set source [$driver getInst]
                if {![$driver isOutputSignal] || [$source getRegion] ne "NULL" || [holds_state $source]} continue
                if {![feeds_only $source $region]} continue
                $region addInst $source
                lappend stack $source
                incr taken
            }
        }
    }
    return $taken
}

proc guide {name x_low x_high patterns {except {}}} {
    if {$x_high <= $x_low} {
        puts "guide $name: off"
        return
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] $::strip_low [ord::microns_to_dbu $x_high] $::strip_high
    set registers {}
    foreach inst [$::block getInsts] {
        set instance [string map {\\ {}} [$inst getName]]
        set taken 0
        foreach pattern $patterns {
            if {[string match $pattern $instance]} {
                set taken 1
                break
            }
        }
        foreach pattern $except {
            if {[string match $pattern $instance]} {
                set taken 0
                break
            }
        }
        if {$taken} {
            $region addInst $inst
            lappend registers $inst
        }
    }
    set logic [take_cone $region $registers]
    puts [format "guide %s: %d registers and %d logic cells in x %.1f to %.1f um" $name [llength $registers] \
        $logic $x_low $x_high]
}

# Grid-in: the input register, beat count and ready at the west edge, ahead of the delivery chain
guide grid_in 0 $::env(EDGE_GUIDE) [list u_gin.*] [list {u_gin.chain_data\[[1-9]\]*} {u_gin.chain_dest\[[1-9]\]*} \
    {u_gin.chain_valid\[[1-9]\]*} u_gin.east_q* u_gin.slice_valid*]

# Potential-out: the FIFO, its control and the output register at the east edge, after the merge chain
guide potential_out [expr {$die_width - $::env(FIFO_GUIDE)}] $die_width {u_pout.*} {u_pout.west_* u_pout.east_*
    u_pout.merged_*}

# Centre: the crossbar's exchange stage, the sequencer's state, the register file and the synchronizers
set middle [expr {$die_width / 2}]
set half [expr {$::env(CENTRE_GUIDE) / 2}]
guide centre [expr {$middle - $half}] [expr {$middle + $half}] {u_xbar.exchange_* u_xbar.count* u_xbar.u_gate*
    u_seq.* u_apb_regs.* u_reset_sync.*} {u_seq.seq_cmd_valid* u_seq.seq_clk_en* u_reset_sync.slice_rst_n*}

# Slice resets: each slice's reset register in a small region beside that slice's rst_n pin. Its
# two-pin net leaves the placer free to keep it at the synchronizer, and a register left there missed
# the slice's reset setup by over 100 ps, after which setup repair gave up on the whole top. The region
# stays small because the legalization stage adds to a region every repair buffer that stands in it.
set reset_reach [ord::microns_to_dbu 10]
set reset_rows [ord::microns_to_dbu 2.7]
foreach inst [$block getInsts] {
    if {![regexp {^u_slice_([0-7])$} [$inst getName] -> slice]} continue
    set box [[$inst findITerm rst_n] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $strip_low + $reset_rows), $strip_high)}]
    set region [odb::dbRegion_create $block slice_reset_$slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$pin_x - $reset_reach}] [expr {$pin_y - $reset_rows}] \
        [expr {$pin_x + $reset_reach}] $pin_y
    set register [$block findInst "u_reset_sync.slice_rst_n\\\[$slice\\\]\$_DFF_P_"]
    if {$register eq "NULL"} { error "no reset register for slice $slice" }
    $region addInst $register
    puts [format "slice_reset_%d: x %.1f, y %.1f to %.1f um" $slice [ord::dbu_to_microns $pin_x] \
        [ord::dbu_to_microns [expr {$pin_y - $reset_rows}]] [ord::dbu_to_microns $pin_y]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

save_stage 4_global
