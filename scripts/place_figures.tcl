# -----------------------------------------------------------------------------
# place_figures.tcl : wire length and slack of a placed database
# -----------------------------------------------------------------------------
# Usage: ODB=build/a0/3_place.odb openroad -no_init -exit scripts/place_figures.tcl
# Prints the half-perimeter wire length of the signal nets (pin centres, as
# the detailed placer counts it) and the worst setup and hold slack on
# placement parasitics, so that two placements can be compared.
source flow/corners.tcl
read_db $::env(ODB)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hpwl  0.0
set nets  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $points] < 2} continue
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set hpwl [expr {$hpwl + ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    incr nets
}

estimate_parasitics -placement
puts [format "place figures: %s" $::env(ODB)]
puts [format "signal nets          %d" $nets]
puts [format "HPWL um              %.1f" $hpwl]
puts [format "setup WNS slow ns    %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "hold WNS ns          %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
