# -----------------------------------------------------------------------------
# corner_views.tcl : kit and macro views of one corner, for a session that
# times one corner alone
# -----------------------------------------------------------------------------
# The caller has sourced settings.tcl. With several corners loaded, a timing
# model takes the slow corner's clock-to-output, so the hand-off views and
# the ECO's timing read one corner a session.
proc read_corner_views {corner} {
    set corner_libs [dict create \
        slow $::slow_libs \
        fast $::fast_libs \
        typ  [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $::kit/sg13g2_sram/lib/${::bank_master}_typ_1p20V_25C.lib \
                   $::kit/sg13g2_sram/lib/${::alpha_master}_typ_1p20V_25C.lib]]
    if {![dict exists $corner_libs $corner]} { error "no corner $corner" }
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
}
