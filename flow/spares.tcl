# -----------------------------------------------------------------------------
# spares.tcl : spare clusters laid by row band before placement
# -----------------------------------------------------------------------------

# =============================================================================
# Cluster
# =============================================================================
# A cluster spans two rows: the flop below, the gates and one tie above. The
# flop holds its own output and the nand2 hangs on the inverter, which keeps
# the tie within the fanout limit of 8.
set lower_cells {sg13g2_sdfrbpq_1}
set upper_cells {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_tielo}

proc row_width {cells} {
    set width 0.0
    foreach cell $cells { set width [expr {$width + [um [[[ord::get_db] findMaster $cell] getWidth]]}] }
    return $width
}
set cluster_width [expr {max([row_width $lower_cells], [row_width $upper_cells])}]

# Lattice points are spaced for a smaller radius than the limit, which leaves
# room for the spread of the cells inside a cluster and for legalisation.
set lattice_radius [expr {$spare_radius - $cluster_width / 2.0 - 2.0}]

# =============================================================================
# Free rows
# =============================================================================
set row_space [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [format %.3f [um [$box yMin]]]
    dict lappend row_space $y [list [um [$box xMin]] [um [$box xMax]]]
    dict set row_orient $y [$row getOrient]
}
set row_levels [lsort -real [dict keys $row_space]]

proc take {y from to} {
    set left {}
    foreach span [dict get $::row_space $y] {
        lassign $span a b
        if {$b <= $from || $a >= $to} { lappend left $span; continue }
        if {$a < $from} { lappend left [list $a $from] }
        if {$b > $to}   { lappend left [list $to $b] }
    }
    dict set ::row_space $y $left
}

proc overlap {spans others} {
    set result {}
    foreach span $spans {
        lassign $span a b
        foreach other $others {
            lassign $other c d
            set lo [expr {max($a, $c)}]
            set hi [expr {min($b, $d)}]
            if {$hi > $lo} { lappend result [list $lo $hi] }
        }
    }
    return $result
}

# The legal two-row slot nearest to a point, as {x y distance}, or {}.
proc nearest_slot {x y} {
    set best {}
    set width $::cluster_width
    foreach level $::row_levels {
        set upper [format %.3f [expr {$level + $::row_height}]]
        if {abs($upper - $y) > 2.0 * $::spare_radius || ![dict exists $::row_space $upper]} continue
        foreach span [overlap [dict get $::row_space $level] [dict get $::row_space $upper]] {
            lassign $span a b
            if {$b - $a < $width} continue
            set left [expr {min(max($x - $width / 2.0, $a), $b - $width)}]
            set left [expr {ceil(($left - $::x0) / $::site_width - 1e-6) * $::site_width + $::x0}]
            if {$left + $width > $b + 1e-6} continue
            set distance [expr {hypot($left + $width / 2.0 - $x, $upper - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} { set best [list $left $level $distance] }
        }
    }
    return $best
}

# =============================================================================
# Connections
# =============================================================================
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# The core reset is the reset net that clears the most flops.
set reset_loads [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict incr reset_loads [$net getName]
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] 0]]
puts "spare flops: clock [$clock_net getName], reset [$reset_net getName]"

set cluster_count 0

proc add_cluster {x y} {
    set slot [nearest_slot $x $y]
    if {$slot eq ""} { return 0 }
    lassign $slot left level distance
    set name spare_$::cluster_count
    set upper [format %.3f [expr {$level + $::row_height}]]
    foreach cells [list $::lower_cells $::upper_cells] row [list $level $upper] {
        set position $left
        foreach cell $cells {
            set master [[ord::get_db] findMaster $cell]
            set inst [odb::dbInst_create $::block $master ${name}_[string map {sg13g2_ ""} $cell]]
            $inst setOrient [dict get $::row_orient $row]
            $inst setLocation [dbu $position] [dbu $row]
            $inst setPlacementStatus FIRM
            set position [expr {$position + [um [$master getWidth]]}]
            dict set cell_of [string map {sg13g2_ ""} $cell] $inst
        }
        take $row $left [expr {$left + $::cluster_width}]
    }
    set tie  [odb::dbNet_create $::block ${name}_low]
    set high [odb::dbNet_create $::block ${name}_high]
    set hold [odb::dbNet_create $::block ${name}_hold]
    [[dict get $cell_of tielo] findITerm L_LO] connect $tie
    [[dict get $cell_of inv_1] findITerm Y] connect $high
    set flop [dict get $cell_of sdfrbpq_1]
    [$flop findITerm Q]       connect $hold
    [$flop findITerm D]       connect $hold
    [$flop findITerm SCD]     connect $hold
    [$flop findITerm SCE]     connect $::enable_net
    [$flop findITerm CLK]     connect $::clock_net
    [$flop findITerm RESET_B] connect $::reset_net
    foreach pin {A B} { [[dict get $cell_of nand2_1] findITerm $pin] connect $high }
    foreach cell {inv_1 nor2_1 xor2_1 mux2_1} {
        foreach iterm [[dict get $cell_of $cell] getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
    }
    incr ::cluster_count
    return 1
}

# =============================================================================
# Change sites
# =============================================================================
# Rev A1's spectral inversion needs about ten xor2 and a flop beside each
# channel's input register, under its pins, and the symmetric clip about
# twenty gates beside the merge, over the LLR pins.
foreach channel {0 1} {
    lassign $north_band($channel) bx0 by0 bx1 by1
    for {set k 0} {$k < $dense_clusters} {incr k} {
        add_cluster [expr {$bx0 + 60 + ($k + 0.5) * ($bx1 - $bx0 - 120) / $dense_clusters}] [expr {$y1 - 25.0}]
    }
}
for {set k 0} {$k < $dense_clusters} {incr k} {
    add_cluster [expr {$gap_middle + ($k - ($dense_clusters - 1) / 2.0) * 30.0}] [expr {$y0 + 30.0}]
}

# =============================================================================
# Row bands
# =============================================================================
# The core is cut into bands at every macro keep-out edge. Each free field of a
# band gets staggered lines of clusters, one line along the centre of a narrow
# channel, with a pitch that holds the radius to the field's own edges.
set edges [list $y0 $y1]
foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    lappend edges [expr {max($y0, $by0 - $halo_pin)}] [expr {min($y1, $by1 + $halo_pin)}]
}
set edges [lsort -real -unique $edges]

foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set height [expr {$top - $bottom}]
    if {$height < 2 * $row_height} continue
    set free [list [list $x0 $x1]]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by1 + $halo_pin <= $bottom + 0.01 || $by0 - $halo_pin >= $top - 0.01} continue
        set left {}
        foreach span $free {
            lassign $span a b
            if {$a < $bx0 - $halo_side} { lappend left [list $a [expr {min($b, $bx0 - $halo_side)}]] }
            if {$b > $bx1 + $halo_side} { lappend left [list [expr {max($a, $bx1 + $halo_side)}] $b] }
        }
        set free $left
    }
    set lines   [expr {int(ceil($height / (1.4 * $lattice_radius)))}]
    set spacing [expr {$height / $lines}]
    set pitch   [expr {2.0 * sqrt($lattice_radius ** 2 - $spacing ** 2 / 4.0)}]
    foreach span $free {
        lassign $span a b
        set width [expr {$b - $a}]
        if {$width < $cluster_width} continue
        set count [expr {max(1, int(ceil($width / $pitch)))}]
        set step  [expr {$width / $count}]
        for {set line 0} {$line < $lines} {incr line} {
            set y [expr {$bottom + ($line + 0.5) * $spacing}]
            if {$line % 2} {
                for {set k 0} {$k <= $count} {incr k} { add_cluster [expr {$a + $k * $step}] $y }
            } else {
                for {set k 0} {$k < $count} {incr k} { add_cluster [expr {$a + ($k + 0.5) * $step}] $y }
            }
        }
    }
}

# =============================================================================
# Gaps
# =============================================================================
# Legalisation can push a cluster off its lattice point, so each row point
# still farther than the radius from a flop gets a cluster of its own.
proc flop_buckets {} {
    set buckets [dict create]
    foreach inst [$::block getInsts] {
        if {![string match spare_*_sdfrbpq_1 [$inst getName]]} continue
        set box [$inst getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend buckets [expr {int($x / $::spare_radius)}],[expr {int($y / $::spare_radius)}] [list $x $y]
    }
    return $buckets
}

proc covered {buckets x y reach} {
    set i [expr {int($x / $::spare_radius)}]
    set j [expr {int($y / $::spare_radius)}]
    foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
            set key [expr {$i + $di}],[expr {$j + $dj}]
            if {![dict exists $buckets $key]} continue
            foreach point [dict get $buckets $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}

set reach [expr {$spare_radius - $cluster_width / 2.0 - 2.0}]
for {set round 0} {$round < 5} {incr round} {
    set buckets [flop_buckets]
    set added 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 10.0}]} {
            if {[covered $buckets $x $y $reach]} continue
            incr added [add_cluster $x $y]
            set buckets [flop_buckets]
        }
    }
    puts "spare gap round $round: $added clusters added"
    if {!$added} break
}

puts "spares: $cluster_count clusters"
