# -----------------------------------------------------------------------------
# cts_own.tcl : own clock trunks, trees, taps and repair of demod
# -----------------------------------------------------------------------------
source flow/corners.tcl
source flow/mirror.tcl
source flow/fences.tcl

# =============================================================================
# Clock tree
# =============================================================================
set tree_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_limit    8

# Trunks and H-tree (um): no buffer drives a path longer than tree_reach or
# more than tree_wire in all, the turn south lies trunk_clearance short of
# the ACS region, clk_dec's trunk trunk_offset west of clk_core's, and leaves
# are at most leaf_side square and are halved above leaf_sinks registers.
set trunk_buffer    sg13g2_buf_16
set tree_reach      800.0
set tree_wire       1600.0
set trunk_clearance 100.0
set trunk_offset    10.0
set leaf_side       250.0
set leaf_sinks      128
set pad_buffer      sg13g2_buf_2
set leaf_pad_delay  0.09
set balance_rounds  5

# Gates: one with more than gate_tree_sinks registers gets its own H-tree.
# Taps: gates within gate_reach (um) and gate_window (ns) of each other share
# a buffer, and a tap is taken as tap_delay (ns) and tap_wire (ns/um) until
# it is measured. A tap is chosen at most tap_early (ns) early where it can.
set gate_tree_sinks 256
set gate_reach      100.0
set gate_window     0.05
set tap_buffer      sg13g2_buf_8
set tap_delay       0.12
set tap_wire        0.00025
set tap_early       0.20
set memory_lead     0.70

source flow/clock_tree.tcl
load_stage $build_dir/3_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
set reports $build_dir/reports
file mkdir $reports

# =============================================================================
# SRAM clock pins and clock gates off the ports
# =============================================================================
# The memories are tapped from the built tree early by the SRAM lead, and
# every clock gate is tapped where its own tree lands on the register mean.
set memories {}
set gates    {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memories $inst
    } elseif {[string match *lgcp* [$master getName]]} {
        lappend gates $inst
    } else {
        continue
    }
    $iterm disconnect
}
foreach inst $memories {
    if {[[$inst findITerm A_CLK] getNet] ne "NULL"} { error "[$inst getName]/A_CLK is on another clock than clk_core" }
}
puts [format "off clk_core: %d memories, %d clock gates" [llength $memories] [llength $gates]]

# Each gate stands at the centre of its registers, so that its tree starts
# where its loads are.
set gate_loads [dict create]
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    lassign [pin_centroid $net] x y
    $gate setLocation [dbu $x] [dbu $y]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { dict lappend gate_loads $gate $iterm } }
}

# =============================================================================
# Trunks from the west pins
# =============================================================================
# Both trunks run east along the clock pins' band and turn south short of the
# ACS region, which takes no cell outside its group.
set core [$block getCoreArea]
set root_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set root_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
set turn_x $root_x
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set turn_x [expr {min($turn_x, [um [$box xMin]] - $trunk_clearance)}]
    }
}

lassign [port_centre clk_core] pin_x pin_y
set core_trunk [trunk clk_core [list [list $pin_x $pin_y] [list $turn_x $pin_y] \
                                    [list $turn_x $root_y] [list $root_x $root_y]]]

lassign [port_centre clk_dec] pin_x pin_y
lassign [pin_centroid [$block findNet clk_dec]] dec_x dec_y
set dec_trunk [trunk clk_dec [list [list $pin_x $pin_y] [list [expr {$turn_x - $trunk_offset}] $pin_y] \
                                   [list [expr {$turn_x - $trunk_offset}] $dec_y] [list $dec_x $dec_y]]]
set dec_root [clock_buffer clk_dec_root $trunk_buffer $dec_x $dec_y $dec_trunk]
foreach iterm [[$block findNet clk_dec] getITerms] {
    if {![$iterm isInputSignal] || [string match clock_trunk_clk_dec_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect [[$dec_root findITerm X] getNet]
}
set dec_net [[$dec_root findITerm X] getNet]

# =============================================================================
# H-tree over the core
# =============================================================================
# The core is halved along its longer side until a part is at most
# leaf_side square, and every leaf is a buffer at the centre of its part, so
# that every leaf sees the same wire and stages from the root.
set registers {}
foreach iterm [[$block findNet clk_core] getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_clk_core_* [[$iterm getInst] getName]]} {
        lappend registers $iterm
    }
}
build_tree core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_trunk $registers

# A gate with many registers gets an H-tree of its own over their outline,
# with the gate beside its root.
set small_gates {}
foreach gate $gates {
    set iterms [dict get $gate_loads $gate]
    if {[llength $iterms] <= $gate_tree_sinks} {
        lappend small_gates $gate
        continue
    }
    lassign [pins_box $iterms] x0 y0 x1 y1
    $gate setLocation [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]
    build_tree [$gate getName] $x0 $y0 $x1 $y1 [[$gate findITerm GCLK] getNet] $iterms
}

# The trunk and H-tree carry the longest clock wires of the block. Double
# width halves their resistance and double spacing their coupling.
create_ndr -name clock_trunk \
    -width   {Metal1 0.32 Metal2:Metal5 0.40} \
    -spacing {Metal1 0.36 Metal2:Metal5 0.42}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|htree)_} [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

clear_fences
detailed_placement

# =============================================================================
# Local trees
# =============================================================================
# The fanout limit of 8 binds the tree too, so leaf clusters take at most 8
# sinks. Every leaf net, gated net and the clk_dec root net is named, since
# a net left out gets no tree.
set local_nets [list [$dec_net getName]]
foreach leaf $leaf_list { lappend local_nets [[lindex $leaf 1] getName] }
foreach gate $small_gates { lappend local_nets [[[$gate findITerm GCLK] getNet] getName] }

# The local trees carry most of the clock's power: about 1,050 clusters
# and 1,390 branch points above them (run cts_07). Their buffers are
# sg13g2_buf_4 (5.8 uW at 140 MHz, against 11.9 uW for a buf_8 and 23.6 uW
# for a buf_16), and the root, which drives the first split across the
# whole leaf, is a buf_8. Eight clock pins and their wire, about 35 fF,
# take about 0.1 ns of slew from a buf_4 at slow.
set local_buffer  sg13g2_buf_4
set local_root    sg13g2_buf_8
set local_spacing 100
clock_tree_synthesis \
    -clk_nets                     [join $local_nets] \
    -buf_list                     [list $local_buffer $local_root] \
    -root_buf                     $local_root \
    -tree_buf                     $local_buffer \
    -sink_clustering_buffer       $local_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     $local_spacing \
    -apply_ndr                    none \
    -repair_clock_nets
split_wide_nets

# The tool gives buf_8 to 829 of 1,048 cluster drivers and to half the branch
# points below the root whatever buffer it is given (run cts_08, and run
# cts_09 with a derated maximum capacitance of 0.05), so they are set back
# to the local buffer before any leaf is measured.
resize_local_buffers $local_root $local_buffer

# The local trees' buffers leave the ACS regions before any leaf is measured.
legalise_clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_leaves "after the local trees"

balance_leaves core clk_core $leaf_pad_delay

# A probe clock on each gate's clock pin times its own tree, whose leaves
# are then padded in the same way.
set probes [create_probes $gates]
dict for {probe gate} $probes {
    if {$gate ni $small_gates} { balance_leaves [$gate getName] $probe $leaf_pad_delay }
}
set register_mean [leaf_mean]
set latencies [probe_latencies $probes]
delete_clock [get_clocks probe_*]
write_db $build_dir/4_1_tree.odb

# =============================================================================
# Clock gate taps
# =============================================================================
# Each gate is tapped, through a buffer of its own, from the ungated net whose
# arrival plus the buffer comes closest to the register mean less the latency
# of the gate's own tree, aimed gate_window early, since pads can delay a
# branch but nothing hastens it. Gates within gate_reach of each other with
# nearly the same target share a buffer.
set targets {}
dict for {gate latency} $latencies {
    lappend targets [list $gate [expr {$register_mean - $latency - $gate_window}]]
}

set candidates [tap_candidates]
set gate_taps {}
set gate_branches {}
set tap 0
foreach group [group_gates $targets] {
    lassign $group members target
    set pins {}
    set registers {}
    foreach gate $members {
        lappend pins [$gate findITerm CLK]
        lappend registers {*}[dict get $gate_loads $gate]
    }
    lassign [tap_pins gate_clock_$tap $pins $target $tap_buffer] buffer net distance
    lappend gate_taps [list $buffer $pins $target]
    lappend gate_branches [list $buffer $registers $register_mean]
    puts [format "gates %-50s %2d on %-36s target %.3f ns, %4.0f um away" \
        [[lindex $members 0] getName] [llength $members] [$net getName] $target $distance]
    incr tap
}
legalise_clock
set candidates [tap_candidates]
retune_taps $gate_taps
legalise_clock

# The pads are set on the registers' own arrival, since a gate's delay
# depends on the slew that its tap gives it.
pad_taps $gate_branches $leaf_pad_delay

# A gated branch that no tap brings early enough sets the mean instead: the
# core leaves and the other branches are padded to it.
set latest [tcl::mathfunc::max {*}[dict values [gated_means]]]
if {$latest > $register_mean + $gate_window} {
    set shift [expr {$latest - $register_mean - $gate_window / 2}]
    puts [format "gated branches reach %.3f ns, %.3f ns after the core leaves" $latest [expr {$latest - $register_mean}]]
    balance_leaves core clk_core $leaf_pad_delay [expr {$register_mean + $shift}]
    pad_taps $gate_branches $leaf_pad_delay $shift
}
report_leaves "after the gate taps"

# =============================================================================
# SRAM clock taps
# =============================================================================
# Each memory is clocked by a buffer of its own, driven from the ungated
# clk_core net whose arrival, plus the buffer, comes closest to the mean
# register arrival less the lead.
# A memory's tap runs up to 450 um of wire to its clock pin, so it takes a
# buf_16 (run cts_08: 0.153 ns at alpha_high's pin from a buf_8).
set memory_buffer sg13g2_buf_16
set register_mean [mean_clock_arrival clk_core slow]
set target [expr {$register_mean - $memory_lead}]
set candidates [tap_candidates]
puts [format "register mean at slow %.3f ns, memory target %.3f ns, %d candidate nets" \
    $register_mean $target [llength $candidates]]
set memory_taps {}
set tap 0
foreach memory $memories {
    set pins [list [$memory findITerm A_CLK]]
    lassign [tap_pins memory_clock_$tap $pins $target $memory_buffer] buffer net distance
    lappend memory_taps [list $buffer $pins $target]
    puts [format "%-55s tap on %-36s %6.0f um away" [$memory getName] [$net getName] $distance]
    incr tap
}
legalise_clock
set candidates [tap_candidates]
retune_taps $memory_taps
legalise_clock
pad_taps $memory_taps $leaf_pad_delay

clear_fences
global_connect
detailed_placement

# =============================================================================
# Constraints on the built tree
# =============================================================================
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_leaves "before repair"

# =============================================================================
# Timing repair
# =============================================================================
# Setup keeps a margin for global-route parasitics, which read worse than
# placement's. Hold is repaired at both corners with a small margin.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_iterations 1500
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10

# New data cells inside the ACS region join its group (fences.tcl). Where
# the legaliser then places the whole region again, the joins are undone
# (keep_region, clock_tree.tcl).
set placed [placed_cells]
join_fences

# Mirroring in the order of names (mirror.tcl), as in placement, in place of
# the tool's optimize_mirroring, whose order follows the process's address
# layout (runs release_06 and place_08).
detailed_placement
keep_region $placed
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
