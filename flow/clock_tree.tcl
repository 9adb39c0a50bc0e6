# -----------------------------------------------------------------------------
# clock_tree.tcl : trunk, H-tree and tap procedures for cts
# -----------------------------------------------------------------------------
# The stage script sets block and dbu and the procedures um and dbu.

# =============================================================================
# Placement helpers
# =============================================================================
proc pin_centroid {net} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set sum_x [expr {$sum_x + [um $x]}]
        set sum_y [expr {$sum_y + [um $y]}]
        incr count
    }
    if {!$count} { error "[$net getName] has no placed loads" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The pin's centre, moved inside the core.
proc port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    return [list [um $x] [um $y]]
}

# A buffer centred on (x, y) whose input is on net input; returns the buffer.
# Its output net is named after it, with _net_ before its number.
proc clock_buffer {name master x y input} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    set net_name [regsub {_([0-9]+)$} $name {_net_\1}]
    if {$net_name eq $name} { set net_name ${name}_net }
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    return $inst
}

# =============================================================================
# Trunk
# =============================================================================
# Buffers at equal steps of at most tree_reach along the path from its first
# point, which is at the pin; the last point is left for the next stage.
# Returns the last buffer's output net.
proc trunk {clock points} {
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set steps [expr {max(1, int(ceil($length / $::tree_reach)))}]
    set step [expr {$length / $steps}]
    set net [[$::block findBTerm $clock] getNet]
    for {set index 0} {$index < $steps} {incr index} {
        lassign [along $points [expr {$index * $step}]] x y
        set buffer [clock_buffer clock_trunk_${clock}_$index $::trunk_buffer $x $y $net]
        set net [[$buffer findITerm X] getNet]
    }
    puts [format "%s trunk: %.0f um, %d buffers" $clock $length $steps]
    return $net
}

proc along {points distance} {
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $segment && $segment > 0} {
            set part [expr {$distance / $segment}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $segment}]
    }
    return [lindex $points end]
}

# =============================================================================
# H-tree
# =============================================================================
# The splits from the core down to the leaves, as {axis branch} with the
# branch from a node's centre to its children's. Working up from the leaves,
# a level's nodes get buffers where the wire below a node would otherwise
# exceed tree_wire in all or tree_reach along one path, and a branch longer
# than tree_reach gets repeaters.
proc htree_levels {width height} {
    set levels {}
    while {$width > $::leaf_side || $height > $::leaf_side} {
        if {$width >= $height} {
            set width [expr {$width / 2}]
            lappend levels [list x [expr {$width / 2}]]
        } else {
            set height [expr {$height / 2}]
            lappend levels [list y [expr {$height / 2}]]
        }
    }
    return $levels
}

proc htree_buffered {levels} {
    set buffered [lrepeat [expr {[llength $levels] + 1}] 0]
    lset buffered 0 1
    lset buffered end 1
    set path 0.0
    set wire 0.0
    for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
        set branch [lindex $levels $level 1]
        if {$branch + $path > $::tree_reach || 2 * ($branch + $wire) > $::tree_wire} {
            lset buffered [expr {$level + 1}] 1
            set path 0.0
            set wire 0.0
        }
        set path [expr {$branch + $path}]
        set wire [expr {2 * ($branch + $wire)}]
    }
    return $buffered
}

set htree_count 0

set leaf_count  0
set leaf_list   {}

proc htree_node {x0 y0 x1 y1 input level} {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$level == [llength $::htree_levels]} {
        set buffer [clock_buffer clock_leaf_$::leaf_count $::trunk_buffer $x $y $input]
        incr ::leaf_count
        lappend ::leaves [list $x0 $y0 $x1 $y1 [[$buffer findITerm X] getNet] $buffer]
        return
    }
    set net $input
    if {[lindex $::htree_buffered $level]} {
        set buffer [clock_buffer clock_htree_$::htree_count $::trunk_buffer $x $y $input]
        incr ::htree_count
        set net [[$buffer findITerm X] getNet]
    }
    lassign [lindex $::htree_levels $level] axis branch
    if {$axis eq "x"} {
        set halves [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
    } else {
        set halves [list [list $x0 $y0 $x1 $y] [list $x0 $y $x1 $y1]]
    }
    set repeaters [expr {int(ceil($branch / $::tree_reach)) - 1}]
    foreach half $halves {
        lassign $half hx0 hy0 hx1 hy1
        set child_x [expr {($hx0 + $hx1) / 2}]
        set child_y [expr {($hy0 + $hy1) / 2}]
        set branch_net $net
        for {set step 1} {$step <= $repeaters} {incr step} {
            set part [expr {double($step) / ($repeaters + 1)}]
            set repeater [clock_buffer clock_htree_$::htree_count $::trunk_buffer \
                [expr {$x + $part * ($child_x - $x)}] [expr {$y + $part * ($child_y - $y)}] $branch_net]
            incr ::htree_count
            set branch_net [[$repeater findITerm X] getNet]
        }
        htree_node $hx0 $hy0 $hx1 $hy1 $branch_net [expr {$level + 1}]
    }
}

# An H-tree over the box from the input net, with the registers' clock pins
# moved to the leaf whose part holds them. Leaves without registers are
# removed, and the others join leaf_list as {tree net buffer pins}.
proc build_tree {tree x0 y0 x1 y1 input iterms} {
    set ::leaves {}
    set ::htree_levels [htree_levels [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set ::htree_buffered [htree_buffered $::htree_levels]
    htree_node $x0 $y0 $x1 $y1 $input 0
    set members [dict create]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set leaf [leaf_at [um $x] [um $y]]
        $iterm disconnect
        $iterm connect [lindex $::leaves $leaf 4]
        dict lappend members $leaf $iterm
    }
    set used 0
    set index 0
    foreach leaf $::leaves {
        lassign $leaf lx0 ly0 lx1 ly1 net buffer
        if {[dict exists $members $index]} {
            foreach part [split_leaf $lx0 $ly0 $lx1 $ly1 $buffer [dict get $members $index]] {
                lappend ::leaf_list [list $tree {*}$part]
                incr used
            }
        } else {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        incr index
    }
    puts [format "%s: %.0f x %.0f um, levels %s, buffered %s, %d leaves with registers of %d" \
        $tree [expr {$x1 - $x0}] [expr {$y1 - $y0}] $::htree_levels $::htree_buffered $used [llength $::leaves]]
}

# A leaf with more than leaf_sinks registers is halved once along its longer
# side, the second half getting a leaf buffer of its own on the same input
# net, so that no local tree grows deep and uneven. Once only, because an
# H-tree net drives up to four leaves and the fanout limit is 8. Returns
# {net buffer pins} of each part.
proc split_leaf {x0 y0 x1 y1 buffer iterms {depth 0}} {
    if {[llength $iterms] <= $::leaf_sinks || $depth} {
        return [list [list [[$buffer findITerm X] getNet] $buffer $iterms]]
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2}]
        set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
        set middle [expr {($y0 + $y1) / 2}]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    set parts {}
    foreach half $halves { lappend parts {} }
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set side [expr {$x1 - $x0 >= $y1 - $y0 ? [um $x] >= $middle : [um $y] >= $middle}]
        lset parts $side [concat [lindex $parts $side] [list $iterm]]
    }
    set input [[$buffer findITerm A] getNet]
    set found {}
    foreach half $halves part $parts first {1 0} {
        if {![llength $part]} continue
        lassign $half hx0 hy0 hx1 hy1
        set x [expr {($hx0 + $hx1) / 2}]
        set y [expr {($hy0 + $hy1) / 2}]
        if {$first} {
            set master [$buffer getMaster]
            $buffer setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
            set half_buffer $buffer
        } else {
            set half_buffer [clock_buffer clock_leaf_$::leaf_count $::trunk_buffer $x $y $input]
            incr ::leaf_count
            foreach iterm $part {
                $iterm disconnect
                $iterm connect [[$half_buffer findITerm X] getNet]
            }
        }
        lappend found {*}[split_leaf $hx0 $hy0 $hx1 $hy1 $half_buffer $part 1]
    }
    return $found
}

proc pins_box {iterms} {
    set box {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set x [um $x]
        set y [um $y]
        if {![llength $box]} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    return $box
}

# The leaf whose part holds the point, or the nearest.
proc leaf_at {x y} {
    set best 0
    set best_distance ""
    set index 0
    foreach leaf $::leaves {
        lassign $leaf x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {$dx + $dy}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# =============================================================================
# Arrivals
# =============================================================================
# Register clock arrivals (ns) by clock, pin name and corner, midway between
# early and late, as the port budgets count them.
proc register_arrivals {} {
    set found {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict set found $clock [get_full_name $pin] $corner [sta::time_sta_ui $time]
            }
        }
    }
    return $found
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

proc clock_pin_name {iterm} {
    return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Mean slow arrival of the ungated leaf registers.
proc leaf_mean {} {
    set arrivals [dict get [register_arrivals] clk_core]
    set times {}
    foreach leaf $::leaf_list {
        lassign $leaf tree net buffer iterms
        if {$tree ne "core"} continue
        foreach iterm $iterms { lappend times [dict get $arrivals [clock_pin_name $iterm] slow] }
    }
    return [mean $times]
}

# Pads ahead of each leaf buffer of the tree bring every leaf's mean arrival
# by the clock given to the target, by default the latest leaf, so that the
# leaf trees, which differ in depth with their number of registers, land
# together. Each round takes the pad delay from the last round's changes,
# starting from pad_delay, and a late leaf loses pads. Returns the target.
proc leaf_means {tree clock} {
    set arrivals [dict get [register_arrivals] $clock]
    set means {}
    foreach leaf $::leaf_list {
        lassign $leaf name net buffer iterms
        if {$name ne $tree} continue
        set times {}
        foreach iterm $iterms { lappend times [dict get $arrivals [clock_pin_name $iterm] slow] }
        dict set means $buffer [mean $times]
    }
    return $means
}

proc balance_leaves {tree clock pad_delay {target ""}} {
    set means [leaf_means $tree $clock]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    for {set round 1} {$round <= $::balance_rounds} {incr round} {
        set changes {}
        dict for {buffer time} $means {
            set done [repad [$buffer findITerm A] [expr {int(round(($target - $time) / $pad_delay))}]]
            if {$done} { dict set changes $buffer $done }
        }
        puts [format "%s round %d: %d leaves padded at %.3f ns a pad, target %.3f ns" \
            $tree $round [dict size $changes] $pad_delay $target]
        if {![dict size $changes]} break
        estimate_parasitics -placement
        set before $means
        set means [leaf_means $tree $clock]
        set moved 0.0
        set count 0
        dict for {buffer done} $changes {
            set moved [expr {$moved + [dict get $means $buffer] - [dict get $before $buffer]}]
            incr count $done
        }
        if {$count && $moved / $count > 0.02} { set pad_delay [expr {$moved / $count}] }
    }
    return $target
}

# Adds pads ahead of the pin, or removes them for a negative count, as far
# as there are any; returns the change.
proc repad {iterm pads} {
    set done 0
    for {set step 0} {$step < $pads} {incr step} {
        pad_before $iterm
        incr done
    }
    for {set step 0} {$step < -$pads} {incr step} {
        if {![unpad_before $iterm]} break
        incr done -1
    }
    return $done
}

proc pad_before {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set pad [clock_buffer clock_pad_$::pad_count $::pad_buffer [um $x] [um $y] [$iterm getNet]]
    incr ::pad_count
    $iterm disconnect
    $iterm connect [[$pad findITerm X] getNet]
}

# Removes the pad that drives the pin, if one does; returns 1 if it did.
proc unpad_before {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set pad [$other getInst]
        if {![string match clock_pad_* [$pad getName]]} { return 0 }
        set input [[$pad findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        return 1
    }
    return 0
}
set pad_count 0

# Mean slow arrival of each gated branch, {gate ns}; gates that share a tap
# count as one branch.
proc gated_means {} {
    set core [dict get [register_arrivals] clk_core]
    set found {}
    dict for {gate iterms} $::gate_loads {
        set times {}
        foreach iterm $iterms { lappend times [dict get $core [clock_pin_name $iterm] slow] }
        dict set found $gate [mean $times]
    }
    return $found
}

# Leaf and gate arrival table at the slow corner, and the spread of all
# clk_core registers at both corners.
proc report_leaves {label} {
    set arrivals [register_arrivals]
    set core [dict get $arrivals clk_core]
    puts "\nclk_core register arrival, $label (slow, ns)"
    puts [format "%-42s %6s %6s %8s %8s %8s %8s" tree leaves sinks mean min max leaf_span]
    set trees [dict create]
    foreach leaf $::leaf_list {
        lassign $leaf tree net buffer iterms
        set times {}
        foreach iterm $iterms {
            set name [clock_pin_name $iterm]
            if {[dict exists $core $name]} { lappend times [dict get $core $name slow] }
        }
        if {[llength $times]} { dict lappend trees $tree $times }
    }
    dict for {tree sets} $trees {
        set all [concat {*}$sets]
        set means {}
        foreach times $sets { lappend means [mean $times] }
        puts [format "%-42s %6d %6d %8.3f %8.3f %8.3f %8.3f" [string range $tree end-41 end] [llength $sets] [llength $all] \
            [mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    }
    set rows {}
    dict for {gate iterms} $::gate_loads {
        set times {}
        foreach iterm $iterms {
            set name [clock_pin_name $iterm]
            if {[dict exists $core $name]} { lappend times [dict get $core $name slow] }
        }
        if {![llength $times]} continue
        if {[llength $iterms] <= $::gate_tree_sinks} { lappend rows {*}$times }
    }
    if {[llength $rows]} {
        puts [format "%-42s %6s %6d %8.3f %8.3f %8.3f" "small gated branches" "" [llength $rows] \
            [mean $rows] [tcl::mathfunc::min {*}$rows] [tcl::mathfunc::max {*}$rows]]
    }
    foreach clock {clk_core clk_dec} {
        foreach corner {slow fast} {
            set times {}
            dict for {pin corners} [dict get $arrivals $clock] { lappend times [dict get $corners $corner] }
            set low  [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%-8s %-5s mean %.3f min %.3f max %.3f spread %.3f over %d registers" \
                $clock $corner [mean $times] $low $high [expr {$high - $low}] [llength $times]]
        }
    }
}

# A probe clock on each gate's clock pin; returns {probe gate}. The caller
# deletes them.
proc create_probes {gates} {
    set index 0
    set probes {}
    foreach gate $gates {
        create_clock -name probe_$index -period 7.142 [get_pins [string map {\\ ""} [$gate getName]]/CLK]
        set_propagated_clock [get_clocks probe_$index]
        dict set probes probe_$index $gate
        incr index
    }
    return $probes
}

# Mean slow latency of each gate's own tree, {gate ns}.
proc probe_latencies {probes} {
    set arrivals [register_arrivals]
    set found {}
    dict for {probe gate} $probes {
        if {![dict exists $arrivals $probe]} { error "no register behind [$gate getName]" }
        set times {}
        dict for {pin corners} [dict get $arrivals $probe] { lappend times [dict get $corners slow] }
        dict set found $gate [mean $times]
    }
    return $found
}

# =============================================================================
# Taps
# =============================================================================
# Ungated clk_core tree nets below the fanout limit, with the slow arrival at
# their driver.
proc tap_candidates {} {
    sta::worst_slack_cmd max
    set found {}
    set pending [list [$::block findNet clk_core]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::tree_buffers} continue
            if {[regexp {^(gate|memory)_clock_} [$inst getName]]} continue
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
        if {$driver eq "" || $loads >= $::fanout_limit} continue
        if {[string match clock_pad_* [[$driver getInst] getName]]} continue
        set vertex [lindex [[sta::find_pin [clock_pin_name $driver]] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        lappend found [list $net [sta::time_sta_ui [dict get $arrival clk_core slow]]]
    }
    return $found
}

proc nearest_pin {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set distance [expr {abs([um $px] - $x) + abs([um $py] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance [um $px] [um $py] $iterm] }
    }
    return $best
}

# The candidate net whose arrival plus the tap's delay comes closest to
# target, 0.1 ns weighing as much as 500 um of wire and a late arrival twice
# an early one, since pads can only delay. Beyond tap_early an early arrival
# weighs three times, because a long string of pads scales with the corner
# unlike the wire that it replaces. A tap longer than tree_reach is a
# chain of buffers; the delay is tap_delay a buffer and tap_wire for each um
# from the net's nearest pin to (x, y), or the measured delay given for a
# single buffer. The arrival is taken at the net's pin nearest to (x, y),
# since a long tree net arrives later at its far end than at its driver.
# Returns {net x y distance} of that pin.
proc best_candidate {x y target {delay ""}} {
    sta::worst_slack_cmd max
    set ranked {}
    foreach candidate $::candidates {
        lassign $candidate net arrival
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads >= $::fanout_limit} continue
        lassign [nearest_pin $net $x $y] distance nx ny iterm
        if {[$iterm isInputSignal]} {
            set along [pin_arrival $iterm]
            if {$along ne ""} { set arrival $along }
        }
        set stages [expr {max(1, int(ceil($distance / $::tree_reach)))}]
        if {$delay eq ""} {
            set reached [expr {$arrival + $stages * $::tap_delay + $::tap_wire * $distance}]
        } elseif {$stages == 1} {
            set reached [expr {$arrival + $delay + $::tap_wire * $distance}]
        } else {
            continue
        }
        set error [expr {$reached - $target}]
        if {$error > 0} {
            set error [expr {2 * $error}]
        } elseif {$error < -$::tap_early} {
            set error [expr {$::tap_early + 3 * (-$error - $::tap_early)}]
        } else {
            set error [expr {-$error}]
        }
        lappend ranked [list [expr {$error + $distance / 5000.0}] $net $nx $ny $distance]
    }
    return [lrange [lindex [lsort -real -index 0 $ranked] 0] 1 end]
}

proc pins_centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok px py
        set sum_x [expr {$sum_x + [um $px]}]
        set sum_y [expr {$sum_y + [um $py]}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# Hangs the pins on a new buffer driven from the best candidate net. The
# buffer sits on that net's nearest pin, so the tree net sees one more input
# and the long wire is the buffer's own; a tap longer than tree_reach gets
# repeaters on the way. Returns {buffer net distance}, with the first buffer.
proc tap_pins {name pins target master} {
    lassign [pins_centre $pins] x y
    lassign [best_candidate $x $y $target] net nx ny distance
    set stages [expr {max(1, int(ceil($distance / $::tree_reach)))}]
    set input $net
    set first ""
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [along [list [list $nx $ny] [list $x $ny] [list $x $y]] [expr {$distance * $stage / $stages}]] bx by
        set buffer_name [expr {$stage ? "${name}_$stage" : $name}]
        set buffer [clock_buffer $buffer_name [expr {$stages > 1 ? $::trunk_buffer : $master}] $bx $by $input]
        if {$first eq ""} { set first $buffer }
        set input [[$buffer findITerm X] getNet]
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $input
    }
    return [list $first $net $distance]
}

# Slow arrival (ns) of clk_core at a pin, midway between early and late.
proc pin_arrival {iterm} {
    set vertex [lindex [[sta::find_pin [clock_pin_name $iterm]] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk_core slow]} { return "" }
    return [sta::time_sta_ui [dict get $arrival clk_core slow]]
}

# Pads ahead of the first buffer of each tap {buffer pins target} bring the
# mean arrival of its pins to target plus shift, in rounds as for the leaves.
proc tap_arrival {tap} {
    set times {}
    foreach iterm [lindex $tap 1] { lappend times [pin_arrival $iterm] }
    return [mean $times]
}

proc pad_taps {taps pad_delay {shift 0.0}} {
    sta::worst_slack_cmd max
    for {set round 1} {$round <= 3} {incr round} {
        set changes {}
        foreach tap $taps {
            lassign $tap buffer pins target
            set reached [tap_arrival $tap]
            set done [repad [$buffer findITerm A] [expr {int(round(($target + $shift - $reached) / $pad_delay))}]]
            if {$done} { lappend changes [list $tap $done $reached] }
        }
        puts [format "tap pads round %d: %d taps changed at %.3f ns a pad" $round [llength $changes] $pad_delay]
        if {![llength $changes]} break
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set moved 0.0
        set count 0
        foreach change $changes {
            lassign $change tap done reached
            set moved [expr {$moved + [tap_arrival $tap] - $reached}]
            incr count $done
        }
        if {$count && $moved / $count > 0.02} { set pad_delay [expr {$moved / $count}] }
    }
}

# Each tap that arrives late is moved once to the candidate that its
# measured delay, rather than the estimate, brings closest to its target. An
# early tap is left to the pads.
proc retune_taps {taps} {
    sta::worst_slack_cmd max
    set moved 0
    foreach tap $taps {
        lassign $tap buffer pins target
        set input [[$buffer findITerm A] getNet]
        if {[[lindex $pins 0] getNet] ne [[$buffer findITerm X] getNet]} continue
        set times {}
        foreach iterm $pins { lappend times [pin_arrival $iterm] }
        set start [pin_arrival [$buffer findITerm A]]
        set reached [mean $times]
        lassign [pins_centre $pins] x y
        lassign [nearest_pin $input $x $y] old_distance
        set delay [expr {$reached - $start - $::tap_wire * $old_distance}]
        lassign [best_candidate $x $y $target $delay] net nx ny distance
        if {$net eq $input || $reached - $target <= $::gate_window} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        set master [$buffer getMaster]
        $buffer setLocation [dbu [expr {$nx - [um [$master getWidth]] / 2}]] [dbu [expr {$ny - [um [$master getHeight]] / 2}]]
        puts [format "%-24s %.3f ns against %.3f, moved to %s" [$buffer getName] $reached $target [$net getName]]
        incr moved
    }
    return $moved
}

# Gates grouped by target: each group holds up to fanout_limit gates within
# gate_reach of its first and gate_window of its target. Returns
# {members target} pairs.
proc group_gates {targets} {
    set open [lsort -real -index 1 $targets]
    set groups {}
    while {[llength $open]} {
        lassign [lindex $open 0] first first_target
        lassign [[$first findITerm CLK] getAvgXY] ok fx fy
        set members [list $first]
        set times [list $first_target]
        set rest {}
        foreach entry [lrange $open 1 end] {
            lassign $entry gate target
            lassign [[$gate findITerm CLK] getAvgXY] ok gx gy
            set distance [expr {[um [expr {abs($gx - $fx) + abs($gy - $fy)}]]}]
            if {[llength $members] < $::fanout_limit && $distance <= $::gate_reach
                && abs($target - $first_target) <= $::gate_window} {
                lappend members $gate
                lappend times $target
            } else {
                lappend rest $entry
            }
        }
        lappend groups [list $members [mean $times]]
        set open $rest
    }
    return $groups
}

# A tree net with more loads than the fanout limit, as the tree builder
# leaves where a small leaf's root drives every cluster, gets twins of its
# driver on the same input, each taking a share of the loads sorted by
# position, so that no stage is added.
proc split_wide_nets {} {
    set split 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] <= $::fanout_limit} continue
        if {[[$driver getMaster] getName] ni $::tree_buffers} continue
        set ranked {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend ranked [list $iterm $x $y]
        }
        lassign [pins_box $loads] x0 y0 x1 y1
        set ranked [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] $ranked]
        set shares [expr {int(ceil([llength $loads] / double($::fanout_limit)))}]
        set size [expr {int(ceil([llength $loads] / double($shares)))}]
        set input [[$driver findITerm A] getNet]
        for {set share 1} {$share < $shares} {incr share} {
            set part {}
            foreach entry [lrange $ranked [expr {$share * $size}] [expr {($share + 1) * $size - 1}]] { lappend part [lindex $entry 0] }
            lassign [pins_centre $part] x y
            set twin [clock_buffer clock_twin_$::twin_count [[$driver getMaster] getName] $x $y $input]
            incr ::twin_count
            foreach iterm $part {
                $iterm disconnect
                $iterm connect [[$twin findITerm X] getNet]
            }
        }
        incr split
    }
    puts "clock nets over the fanout limit split: $split"
}
set twin_count 0

# Every buffer of the tool's local trees below their roots (clkbuf_0_*)
# that has the given master gets the local buffer's.
proc resize_local_buffers {from to} {
    set master [[ord::get_db] findMaster $to]
    set resized 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_0_* $name]} continue
        if {[[$inst getMaster] getName] ne $from} continue
        $inst swapMaster $master
        incr resized
    }
    puts "local tree buffers from $from to $to: $resized"
}

# Taps are placed on a tree net's pin, over another cell, and legalisation
# can move them far in a crowded pin channel. They are legalised before
# their arrival is measured.
proc legalise_clock {} {
    clear_fences
    detailed_placement
    estimate_parasitics -placement
}

# Clock buffers and gates are kept out of the exclusive ACS regions. Joined
# to a region's group, 235 of them raised its fill from 0.65 to 0.72, and the
# legalisation after the tree moved 853 of the loop's cells by more than 5 um
# (up to 123 um). State 10's metric paths then lost 0.6 ns at global route
# (run route_13), where the stock tree, whose buffers legalisation pushes out
# of the region, moved none. A cell inside a region goes just past its
# nearest edge, before it is legalised and its arrival measured.
proc fence_boxes {} {
    set boxes {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc clear_fences {} {
    set clearance [dbu 2.0]
    set cleared 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::tree_buffers && ![string match *lgcp* [$master getName]]} continue
        if {[$inst getGroup] ne "NULL"} continue
        lassign [$inst getLocation] x y
        set width  [$master getWidth]
        set height [$master getHeight]
        set cx [expr {$x + $width / 2}]
        set cy [expr {$y + $height / 2}]
        foreach box [fence_boxes] {
            lassign $box x0 y0 x1 y1
            if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
            set moves [list \
                [list [expr {$cx - $x0}] [expr {$x0 - $width - $clearance}] $y] \
                [list [expr {$x1 - $cx}] [expr {$x1 + $clearance}] $y] \
                [list [expr {$cy - $y0}] $x [expr {$y0 - $height - $clearance}]] \
                [list [expr {$y1 - $cy}] $x [expr {$y1 + $clearance}]]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance nx ny
            $inst setLocation $nx $ny
            $inst setPlacementStatus PLACED
            incr cleared
            break
        }
    }
    puts "clock cells moved out of fences: $cleared"
}

# =============================================================================
# Region legalisation
# =============================================================================
# A repair cell that joins a crowded region and finds no site near it makes
# the legaliser place the region's whole group again: in run cts_07, 11
# joined cells made it move cells by up to 183 um, wire length grew 13% and
# setup fell to -7.85 ns on the ACS metric paths. When more than
# region_moves cells of a group move further than region_reach (um), the
# placement before the legalisation is restored, the joined cells leave the
# group and the legaliser runs again.
set region_moves 100
set region_reach 20.0

proc placed_cells {} {
    set placed {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        dict set placed $inst [list {*}[$inst getLocation] [$inst getOrient] [expr {[$inst getGroup] ne "NULL"}]]
    }
    return $placed
}

proc keep_region {placed} {
    set reach [dbu $::region_reach]
    set moved 0
    dict for {inst entry} $placed {
        lassign $entry x y orient grouped
        if {!$grouped} continue
        lassign [$inst getLocation] nx ny
        if {abs($nx - $x) + abs($ny - $y) > $reach} { incr moved }
    }
    puts "region cells moved over $::region_reach um: $moved"
    if {$moved <= $::region_moves} return
    set released 0
    foreach inst [$::block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL"} continue
        if {[dict exists $placed $inst] && [lindex [dict get $placed $inst] 3]} continue
        $group removeInst $inst
        incr released
    }
    dict for {inst entry} $placed {
        lassign $entry x y orient
        $inst setLocationOrient $orient
        $inst setLocation $x $y
    }
    detailed_placement
    puts "region placed again by the legaliser: $released joined cells released, placement restored"
}
