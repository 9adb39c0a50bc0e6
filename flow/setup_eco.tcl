# -----------------------------------------------------------------------------
# setup_eco.tcl : setup ECO on the closing round's extracted routed design
# -----------------------------------------------------------------------------
# The closing round repairs setup on the second round's extraction and then
# routes its changes again, which cost the ACS metric paths up to 0.18 ns
# (run release_04: +0.110 ns repaired, -0.065 ns extracted on the kit's
# Liberty). This stage reads the closing round's own extraction, so only the
# paths that the reroute left short are repaired, by sizing and pin swaps
# alone, and only their nets are routed again.
source flow/corners.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_5_closing.odb
source flow/clock_report.tcl
source flow/memories.tcl
source flow/round_procs.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach adjustment $layer_adjust {
    set_global_routing_layer_adjustment {*}$adjustment
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_5_closing_$corner.spef
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "extracted before: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

remove_fillers
set pins_before    [net_pins]
set masters_before [inst_masters]
close_memory_regions
close_memory_edge_rows
route_with_open_memories global_route -start_incremental

# Sizing and pin swaps alone: a new buffer's net has no wire until it is
# routed (EST-0027), and the closing round's reasons hold here too. The
# margin is the closing round's, since a rerouted net may again come out
# longer than its first route.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -repair_tns 100 -max_iterations 1000
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
legalise_changed $masters_before

set changed 0
dict for {name master} [inst_masters] {
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} { incr changed }
}
puts "cells added or resized: $changed"
puts "nets to reroute: [unroute_changed $pins_before]"
route_with_open_memories global_route -end_incremental \
    -congestion_report_file $reports/5_6_congestion.rpt

route_round 5_6 8

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db  $build_dir/5_6_eco.odb
write_def $build_dir/5_6_eco.def

extract_corners 5_6_eco
report_slacks 5_6_eco
report_check_types -max_slew -max_capacitance -violators > $reports/5_6_eco_electrical.rpt
