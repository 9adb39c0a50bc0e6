# -----------------------------------------------------------------------------
# ties.tcl : tie cells shared by nearby loads after global placement
# -----------------------------------------------------------------------------
# Loads are taken in bands of rows from west to east, and a group closes at
# tie_fanout loads or when it spans more than tie_span along the band. Each
# group gets one new tie at its centre. The spare clusters keep their own
# ties, since the respin rewires them.
set tie_fanout 8
set tie_band   15.12
set tie_span   100.0

foreach {master pin} [concat $tie_high $tie_low] {
    set loads {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y $inst]
        }
    }

    # Loads by band, then west to east
    set band [expr {round($tie_band * $dbu)}]
    set keyed {}
    foreach load $loads {
        lappend keyed [list [expr {[lindex $load 2] / $band}] {*}$load]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 2 $keyed]]

    set span [expr {round($tie_span * $dbu)}]
    set groups {}
    set group {}
    foreach entry $keyed {
        lassign $entry key iterm x y tie
        if {[llength $group]} {
            lassign [lindex $group 0] first_key first_iterm first_x
            if {[llength $group] >= $tie_fanout || $key != $first_key || $x - $first_x > $span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $entry
    }
    if {[llength $group]} { lappend groups $group }

    # A new tie at the centre of each group
    set kind [expr {$master eq [lindex $tie_high 0] ? "high" : "low"}]
    set count 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 2]
            incr sum_y [lindex $entry 3]
        }
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_${kind}_$count]
        set net [odb::dbNet_create $block tie_${kind}_net_$count]
        $tie setLocation [expr {$sum_x / [llength $group] - [[$tie getMaster] getWidth] / 2}] \
            [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $pin] connect $net
        foreach entry $group {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }

    foreach tie $ties {
        set net [[$tie findITerm $pin] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    puts [format "ties: %d loads of %d %s cells now on %d" [llength $loads] [llength $ties] $master $count]
}
