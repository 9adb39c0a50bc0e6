# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and timing repair of demod
# -----------------------------------------------------------------------------
source flow/corners.tcl
source flow/mirror.tcl
source flow/fences.tcl
load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
set reports $build_dir/reports
file mkdir $reports

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The tree builder would put the memories on a macro tree of their own,
# balanced with the flops. They are taken off clk_core here and tapped from
# the register tree below, early by the amount the SRAM hold asks for.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        if {[[$iterm getNet] getName] ne "clk_core"} {
            error "[$inst getName]/A_CLK is on [[$iterm getNet] getName], not clk_core"
        }
        $iterm disconnect
        lappend memories $inst
    }
}
puts "memories off clk_core: [llength $memories]"

# =============================================================================
# Clock trees
# =============================================================================
# The fanout limit of 8 binds the tree too, so leaf clusters take at most 8
# sinks.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
    -buf_list                     $tree_buffers \
    -root_buf                     sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     100 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# =============================================================================
# SRAM clock taps
# =============================================================================
# Each memory is clocked by a buffer of its own, driven from the ungated
# clk_core net whose arrival, plus the buffer, comes closest to the mean
# register arrival less the lead. The buffer sits on that net's nearest pin,
# so the tree net sees one input and the long wire is the buffer's own.
set memory_lead   0.70
set tap_delay     0.12
set tap_buffer    sg13g2_buf_8
set fanout_limit  8

proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::tree_buffers} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return $found
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            return [get_property $pin arrival_max_rise]
        }
    }
    return 0.0
}

proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set distance [expr {abs([um $px] - $x) + abs([um $py] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [um $px] [um $py]] }
    }
    if {![llength $best]} {
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set best [list [expr {abs($px - $x) + abs($py - $y)}] $px $py]
        }
    }
    return $best
}

set register_mean [mean_clock_arrival clk_core slow]
set target [expr {$register_mean - $memory_lead}]
set candidates {}
foreach net [tree_nets [$block findNet clk_core]] {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads >= $fanout_limit} continue
    lappend candidates [list $net [driver_arrival $net]]
}
puts [format "register mean at slow %.3f ns, memory target %.3f ns, %d candidate nets" \
    $register_mean $target [llength $candidates]]

set tap 0
foreach memory $memories {
    lassign [[$memory findITerm A_CLK] getAvgXY] ok px py
    set x [um $px]
    set y [um $py]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival
        lassign [nearest_pin $net $x $y] distance nx ny
        set error [expr {abs($arrival + $tap_delay - $target)}]
        # 0.1 ns of arrival weighs as much as 500 um of wire.
        lappend ranked [list [expr {$error + $distance / 5000.0}] $net $nx $ny $distance]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net nx ny distance
    set buffer_name memory_clock_$tap
    set net_name    memory_clock_net_$tap
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] $buffer_name]
    set clock_net [odb::dbNet_create $block $net_name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $clock_net
    [$memory findITerm A_CLK] connect $clock_net
    $buffer setLocation [expr {round($nx * $dbu)}] [expr {round($ny * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "%-55s tap on %-30s %6.0f um away" [$memory getName] [$net getName] $distance]
    incr tap
}
global_connect
detailed_placement

# =============================================================================
# Constraints on the built tree
# =============================================================================
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# =============================================================================
# Timing repair
# =============================================================================
# Setup keeps a margin for global-route parasitics, which read worse than
# placement's. Hold is repaired at both corners with a small margin.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_iterations 1500
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10

# New data cells inside the ACS region join its group (fences.tcl).
join_fences

# Mirroring in the order of names (mirror.tcl), as in placement, in place of
# the tool's optimize_mirroring, whose order follows the process's address
# layout (runs release_06 and place_08).
detailed_placement
mirror_by_name
check_placement -verbose
global_connect

# =============================================================================
# Reports
# =============================================================================
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
source flow/clock_report.tcl
report_slacks 4_cts
report_clocks_and_memories 4_cts
