# -----------------------------------------------------------------------------
# check_spares.tcl : spare coverage of every row point by type
# -----------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/check_spares.tcl  (ODB names the database)
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set types {sdfrbpq_1 inv_1 nand2_1 nor2_1 xor2_1 mux2_1}
set step  5.0

# =============================================================================
# Spares by type
# =============================================================================
set spares 0
set cells  0
# Fill and decap cells hold no logic, so they are not counted as instances.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} continue
    if {[string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    incr cells
    if {![regexp {^spare_\d+_(.*)$} [$inst getName] -> type]} continue
    incr spares
    if {$type ni $types} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend found $type [list $x $y]
    dict lappend buckets($type) [expr {int($x / $spare_radius)}],[expr {int($y / $spare_radius)}] [list $x $y]
}

proc nearest {buckets x y} {
    set i [expr {int($x / $::spare_radius)}]
    set j [expr {int($y / $::spare_radius)}]
    set best 1e9
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            if {![dict exists $buckets [expr {$i + $di}],[expr {$j + $dj}]]} continue
            foreach point [dict get $buckets [expr {$i + $di}],[expr {$j + $dj}]] {
                set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
            }
        }
    }
    return $best
}

# =============================================================================
# Coverage of the rows
# =============================================================================
set failed 0
set share [expr {100.0 * $spares / max($cells, 1)}]
puts [format "%-12s %8d cells in clusters, %.2f%% of %d instances" spares $spares $share $cells]
if {$share < 2.0} {
    puts "FAIL spares are under 2% of instances"
    set failed 1
}

foreach type $types {
    if {![dict exists $found $type]} {
        puts "FAIL no spare $type"
        set failed 1
        continue
    }
    set worst 0.0
    set where {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set xa [expr {[$box xMin] / double($dbu)}]
        set xb [expr {[$box xMax] / double($dbu)}]
        for {set x $xa} {$x < $xb + $step} {set x [expr {$x + $step}]} {
            set distance [nearest $buckets($type) [expr {min($x, $xb)}] $y]
            if {$distance > $worst} {
                set worst $distance
                set where [format "%.1f %.1f" [expr {min($x, $xb)}] $y]
            }
        }
    }
    set verdict [expr {$worst <= $spare_radius ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { set failed 1 }
    puts [format "%-12s %8d placed, farthest row point %6.1f um at (%s) %s" \
        $type [llength [dict get $found $type]] [expr {min($worst, 999.9)}] $where $verdict]
}

if {$failed} {
    puts "spare coverage FAILED"
    exit 1
}
puts "spare coverage passed"
