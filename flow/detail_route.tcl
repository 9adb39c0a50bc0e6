# -----------------------------------------------------------------------------
# detail_route.tcl : detailed route and antenna check of demod
# -----------------------------------------------------------------------------
source flow/corners.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_global_route.odb
set reports $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# =============================================================================
# Detailed route
# =============================================================================
# The router settles at about 200 markers on Metal4 and Metal5 after six
# passes, and each later pass took three minutes without clearing them (run
# route_04), so the pass count is capped and what is left goes to sign-off.
set passes 8
detailed_route \
    -output_drc      $reports/5_route_drc.rpt \
    -droute_end_iter $passes \
    -verbose         1

# A net that still breaks the ratio on its routed wires gets a diode, and the
# router runs again.
if {[check_antennas -report_file $reports/5_route_antennas.rpt]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    detailed_route \
        -output_drc      $reports/5_route_drc.rpt \
        -droute_end_iter $passes \
        -verbose         1
    check_antennas -report_file $reports/5_route_antennas.rpt
}
global_connect

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
