# -----------------------------------------------------------------------------
# hold_mend.tcl : delay cells on hold misses that repair leaves
# -----------------------------------------------------------------------------
# repair_timing -hold stops with a few endpoints left (RSZ-0064), such as scan
# inputs behind a late branch of the tree. Each one left under a margin at
# the fast corner gets delay cells on its own input pin while its setup slack
# at the slow corner stays above a floor. The caller estimates or reads
# parasitics.

set hold_mend_count 0
# Each stage that mends names its cells with a prefix of its own, so that a
# later stage's names do not meet an earlier one's.
if {![info exists hold_mend_prefix]} { set hold_mend_prefix hold_mend }

proc hold_misses {corner margin} {
    set misses {}
    sta::redirect_string_begin
    report_checks -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.0005}] -format end -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
            lappend misses [list $pin $slack]
        }
    }
    return $misses
}

# Each endpoint under margin_ns of hold at the fast corner gets as many delay
# cells as step_ns (the cell's delay at the fast corner) needs to reach it.
proc mend_hold {delay_cell step_ns setup_floor_ns {margin_ns 0.0}} {
    set mended 0
    foreach miss [hold_misses fast $margin_ns] {
        lassign $miss pin_name slack
        set pin [get_pins $pin_name]
        set setup [get_property $pin slack_max]
        set cells [expr {int(ceil(($margin_ns - $slack) / $step_ns))}]
        if {$setup - $cells * $step_ns * 2.0 < $setup_floor_ns} {
            puts "hold miss $pin_name $slack ns left: setup slack $setup ns"
            continue
        }
        for {set i 0} {$i < $cells} {incr i} {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] ok x y
            insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${::hold_mend_prefix}_$::hold_mend_count -net_name ${::hold_mend_prefix}_net_$::hold_mend_count
            incr ::hold_mend_count
        }
        incr mended
        puts "hold miss $pin_name $slack ns: $cells x $delay_cell"
    }
    return $mended
}
