source [file join [file dirname [info script]] load.tcl]
open_stage 5_repair

# REGIONS
# Repair buffers belong to no region, and the legalizer would move one that repair left inside a region
# out past the region's edge. Each such cell joins the region it stands in.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $region addInst $inst
            incr joined
        }
    }
    puts "region [$region getName]: $joined cells joined"
}

# LEGALIZATION
detailed_placement

# The north port buffers start at their pins over the channels, which have no rows, and legalization
# moves them about 225 um down into the strip. Sizing again after that move fixes the slew that the
# longer port wires leave.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/placed_wns.txt
report_tns -digits 1 >> $reports/placed_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/placed_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
report_design_area > $reports/placed_area.txt
report_cell_usage > $reports/placed_cells.txt

save_stage 6_detail
write_def $build/placed.def
