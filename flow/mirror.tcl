# -----------------------------------------------------------------------------
# mirror.tcl : mirroring of placed cells in the order of their names
# -----------------------------------------------------------------------------
# The tool's optimize_mirroring takes nets of equal length in the order of
# their addresses (a hash table keyed by the net's pointer, then an unstable
# sort), so its result followed the length of the checkout and home paths:
# two checkouts of one commit gave 30,152 and 30,154 mirrored cells, with
# every earlier step of placement the same (run place_08). This pass does the
# same job in a fixed order: each movable cell, taken in the order of its
# name, is mirrored about its vertical axis when that shortens the
# half-perimeter wire length of its nets, counted on pin centres as the
# detailed placer counts it. A mirror keeps the cell's row and footprint, so
# the placement stays legal. Nets of more than mirror_max_pins pins (clock
# and reset trees before the tree is built) are left out of the sum.
set mirror_max_pins 64

proc mirrored_orient {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# Pin centres of a net other than those of one instance, as a box.
proc net_box_without {net inst} {
    set box {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set bbox [[$iterm getInst] getBBox]
            set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
            set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        }
        set box [box_add $box $x $y]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set bbox [$pin getBBox]
            set box [box_add $box [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
        }
    }
    return $box
}

proc box_add {box x y} {
    if {![llength $box]} { return [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}

proc box_hpwl {box} {
    if {![llength $box]} { return 0 }
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc mirror_by_name {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lappend cells [list [$inst getName] $inst]
    }
    set mirrored 0
    set gain 0
    foreach entry [lsort -index 0 $cells] {
        set inst [lindex $entry 1]
        set orient [$inst getOrient]
        if {![dict exists {R0 . MY . MX . R180 .} $orient]} continue
        lassign [$inst getLocation] cell_x cell_y
        set width [[$inst getMaster] getWidth]
        set pins [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} continue
            dict lappend pins $net [list $x $y]
        }
        set delta 0
        dict for {net points} $pins {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::mirror_max_pins} continue
            set others [net_box_without $net $inst]
            set before $others
            set after  $others
            foreach point $points {
                lassign $point x y
                set before [box_add $before $x $y]
                set after  [box_add $after [expr {2 * $cell_x + $width - $x}] $y]
            }
            incr delta [expr {[box_hpwl $after] - [box_hpwl $before]}]
        }
        if {$delta < 0} {
            $inst setLocationOrient [mirrored_orient $orient]
            $inst setLocation $cell_x $cell_y
            incr mirrored
            incr gain $delta
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "mirror_by_name: %d cells mirrored, %.1f um shorter" $mirrored [expr {-$gain / double($dbu)}]]
}
