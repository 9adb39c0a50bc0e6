# -----------------------------------------------------------------------------
# place.tcl : scan, global placement, repair and legalisation of demod
# -----------------------------------------------------------------------------
source flow/views.tcl
source flow/mirror.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
file mkdir $build_dir/reports

# With STEP_DIGESTS set in the environment, the DEF digest after each step is
# appended to reports/3_place_steps.txt, so that two builds can be compared
# step by step (make compare-digests compares only the stage's result).
set step_report $build_dir/reports/3_place_steps.txt
if {[info exists env(STEP_DIGESTS)]} { close [open $step_report w] }
proc step_digest {step} {
    if {![info exists ::env(STEP_DIGESTS)]} return
    set def $::build_dir/step_digest.def
    write_def $def
    set sum [lindex [exec sha256sum $def] 0]
    file delete $def
    set file [open $::step_report a]
    puts $file [format "%-28s %s" $step [string range $sum 0 11]]
    close $file
}
step_digest floorplan

# =============================================================================
# Scan replacement
# =============================================================================
# The flops are rebuilt, so the constraints, whose exceptions name them, are
# read only afterwards.
source flow/scan_replace.tcl
read_constraints
step_digest scan_replace

# =============================================================================
# Global placement
# =============================================================================
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach adjustment $layer_adjust {
    set_global_routing_layer_adjustment {*}$adjustment
}
global_placement -density $place_density -routability_driven -timing_driven
step_digest global_placement

# The spares and reset synchronisers were fixed against the global placer.
# Legalisation may now move them, since repair can resize a spare flop in
# place, and a fixed one then overlapped its neighbour (DPL-0033). Spares
# inside an ACS region join its group, or legalisation moves them out of the
# exclusive region and leaves it without spares (run route_07).
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { $group addInst $inst }
    }
}
step_digest fence_groups

# =============================================================================
# Scan stitching
# =============================================================================
source flow/scan_stitch.tcl
step_digest scan_stitch

# =============================================================================
# Tie sharing
# =============================================================================
source flow/ties.tcl
step_digest ties

# =============================================================================
# Electrical repair
# =============================================================================
# Without margins, setup repair and legalisation left a few SRAM data pins
# 0.03 ns over their 0.6 ns slew limit.
estimate_parasitics -placement
buffer_ports -inputs -outputs
step_digest buffer_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
step_digest repair_design
detailed_placement
step_digest detailed_placement_1
global_connect
write_db $build_dir/3_1_place_repaired.odb

estimate_parasitics -placement
set reports $build_dir/reports
report_tns  > $reports/3_1_place_repaired.txt
report_wns  >> $reports/3_1_place_repaired.txt
report_worst_slack -max >> $reports/3_1_place_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/3_1_place_repaired.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $reports/3_1_place_repaired.txt

# =============================================================================
# Setup repair
# =============================================================================
# Hold waits for the clock tree. The margin of 0.3 ns is kept for the skew
# of the tree and for wires that placement parasitics underestimate. The
# iteration cap ends the run after about three minutes, when the worst paths
# left are those that the RTL must shorten.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_iterations 1500
step_digest repair_timing

# =============================================================================
# Legalisation
# =============================================================================
# Mirroring in the order of names (mirror.tcl) in place of the tool's
# optimize_mirroring, whose order follows the process's address layout: on
# the placement of run place_08 it shortened the wire by 1.88% (the tool's
# pass 1.91%) and took setup on placement parasitics from -0.082 ns to
# -0.009 ns (the tool's pass +0.004 ns).
detailed_placement
step_digest detailed_placement_2
mirror_by_name
step_digest mirror_by_name
check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_tns -digits 3 > $reports/3_place_summary.txt
report_wns -digits 3 >> $reports/3_place_summary.txt
report_worst_slack -min -digits 3 >> $reports/3_place_summary.txt
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set file [open $reports/3_place_summary.txt a]
puts $file [format "instances %d" [llength [$block getInsts]]]
puts $file [format "cell area um2 %.0f" $cell_area]
puts $file [format "utilization %.3f" [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
close $file

source flow/read_bus.tcl

write_db $build_dir/3_place.odb
