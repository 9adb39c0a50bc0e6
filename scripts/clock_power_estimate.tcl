# -----------------------------------------------------------------------------
# clock_power_estimate.tcl : clock network power estimate at placement
# -----------------------------------------------------------------------------
# Usage: ODB=build/a0/4_cts.odb openroad -no_init -exit scripts/clock_power_estimate.tcl
#        (OUT optionally names a file for the figures by master)
# The timer's clock group holds the tree's buffers and clock gates with the
# wire and pins that they drive, at the clocks' own activity and the default
# activity elsewhere. Wire is estimated from placement.
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

set typical_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $kit/sg13g2_sram/lib/${bank_master}_typ_1p20V_25C.lib \
                       $kit/sg13g2_sram/lib/${alpha_master}_typ_1p20V_25C.lib]
foreach lib $typical_libs { read_liberty $lib }
read_db $::env(ODB)
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_estimates
estimate_parasitics -placement

set block [ord::get_db_block]
set power_limit 30.0
puts "database $::env(ODB), typical corner, placement parasitics"

# =============================================================================
# Clock group
# =============================================================================
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    puts "FAIL clock power: no clock group in report_power"
    exit 1
}
regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> - - - design_total

# =============================================================================
# Tree cells by master
# =============================================================================
# The cells that the clock ports reach through buffers, inverters, delay
# cells and clock gates, as in clock_levels.tcl.
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate|lgcp|slgcp)} [[$inst getMaster] getName]]
}

set cells [dict create]
foreach clock {clk_core clk_dec} {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![tree_cell $inst] || [dict exists $cells [$inst getName]]} continue
            if {[string match *lgcp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}

set by_master [dict create]
set power_of  [dict create]
set summed    0.0
if {[dict size $cells]} {
    set masters [dict create]
    dict for {name inst} $cells { dict set masters [string map {\\ ""} $name] [[$inst getMaster] getName] }
    sta::redirect_string_begin
    report_power -instances [get_cells [dict keys $masters]] -digits 8
    set lines [sta::redirect_string_end]
    foreach line [split $lines "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
        lassign $line - - - cell_total name
        if {![dict exists $masters $name]} continue
        set master [dict get $masters $name]
        dict incr by_master $master
        dict set power_of $master [expr {[dict exists $power_of $master] ? [dict get $power_of $master] + $cell_total : $cell_total}]
        set summed [expr {$summed + $cell_total}]
    }
}

set out [expr {[info exists ::env(OUT)] ? [open $::env(OUT) w] : "stdout"}]
puts $out [format "%-20s %6s %10s %10s" master cells mW uW_each]
foreach master [lsort [dict keys $by_master]] {
    set count [dict get $by_master $master]
    set milliwatts [expr {1e3 * [dict get $power_of $master]}]
    puts $out [format "%-20s %6d %10.3f %10.2f" $master $count $milliwatts [expr {1e3 * $milliwatts / $count}]]
}
if {$out ne "stdout"} { close $out }

set clock_mw [expr {1e3 * $total}]
puts [format "clock group: internal %.3f, switching %.3f, leakage %.4f, total %.3f mW; design %.3f mW" \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $clock_mw [expr {1e3 * $design_total}]]
puts [format "tree cells: %d, their own sum %.3f mW" [dict size $cells] [expr {1e3 * $summed}]]

# A database without a tree has the ports on every register and only the
# clock gates in the group, which must not read as a pass.
set buffers 0
dict for {master count} $by_master {
    if {![string match *lgcp* $master]} { incr buffers $count }
}
if {!$buffers || $clock_mw <= 0.0} {
    puts [format "FAIL clock power: no clock tree buffer in the database (%.2f mW in the clock group)" $clock_mw]
    exit 1
}
if {$clock_mw > $power_limit} {
    puts [format "FAIL clock power: %.2f mW (limit %.1f)" $clock_mw $power_limit]
    exit 1
}
puts [format "ok   clock power: %.2f mW (limit %.1f)" $clock_mw $power_limit]
