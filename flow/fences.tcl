# -----------------------------------------------------------------------------
# fences.tcl : new data cells inside an exclusive region join its group
# -----------------------------------------------------------------------------
# Repair places its new buffers and hold cells beside the pins that they
# serve, but joins them to no group. Legalisation then moves every
# such cell that lies inside an exclusive ACS region out past the region's
# edge, with the wires that repair meant to shorten still attached. In the
# clock tree stage of run fence_01, four setup repair buffers of the ACS
# metric paths went from inside region acs_0 to 78 to 142 um beyond its
# top edge, and setup fell from +0.019 ns after hold repair to -0.298 ns
# after legalisation. Each ungrouped data cell whose centre lies inside a
# region joins that region's group before legalisation.
#
# Clock cells are left out, since they stay outside the regions
# (clear_fences in clock_tree.tcl, run route_13). So are hold delay cells:
# legalisation that moves one out of a region only lengthens its own wire,
# which adds hold delay, while 47 of them joined after the clock tree
# stage's hold repair packed the region's corner so that a flop of the
# region could no longer be placed (DPL-0017, run cts_12). Only the clock tree stage
# calls this. At placement 1,579 repair buffers would join acs_0, and the
# legalisation of the overfilled region took setup to -2.5 ns. After the
# global-route stage's hold repair, 16 delay cells that joined made the
# legalisation place the whole region again (5,576 cells moved by more than
# 20 um, wire length +12%), where without them it moved 32 (run fence_01).

proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        if {$group eq "NULL"} { error "region [$region getName] has no group" }
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isCore]} continue
        if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock || [string match *lgcp* [$master getName]] || [string match *dlygate* [$master getName]]} continue
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
            $group addInst $inst
            incr joined
            break
        }
    }
    puts "join_fences: $joined cells joined a region's group"
    return $joined
}
