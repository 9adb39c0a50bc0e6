# -----------------------------------------------------------------------------
# clock_levels.tcl : the cells of each clock tree by level
# -----------------------------------------------------------------------------
# Usage: ODB=build/a0/6_final.odb OUT=levels.tsv openroad -no_init -exit scripts/clock_levels.tcl
# Walks each clock tree from its port through buffers, inverters, delay cells
# and clock gates, and writes one line for each such cell: its clock, its
# level (1 for the cell that the port drives), its master, the number of
# pins it drives, how many of them are register or memory clock pins, and
# its kind: a gate (clock gate), a leaf (drives sinks only), a repeater (one
# load) or a branch.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf_|inv_|dlygate|lgcp|slgcp|clkbuf|clkinv)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set out [open $::env(OUT) w]
puts $out [join {clock level instance master loads sinks kind} "\t"]
set counted 0
foreach clock {clk_core clk_dec} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} { error "clock_levels: no port $clock" }
    set frontier [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net level
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![tree_cell $inst] || [dict exists $seen [$inst getName]]} continue
                # A clock gate is reached on its clock pin only.
                set master [[$inst getMaster] getName]
                if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
                dict set seen [$inst getName] 1
                set output [output_of $inst]
                if {$output eq "" || [$output getNet] eq "NULL"} continue
                set out_net [$output getNet]
                set loads 0
                set sinks 0
                set tree_loads 0
                foreach load [$out_net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    set load_inst [$load getInst]
                    if {[tree_cell $load_inst]} {
                        incr tree_loads
                    } elseif {[[$load_inst getMaster] isBlock] || [[$load getMTerm] getName] eq "CLK"} {
                        incr sinks
                    }
                }
                if {[string match *lgcp* $master]} {
                    set kind gate
                } elseif {$tree_loads == 0} {
                    set kind leaf
                } elseif {$loads == 1} {
                    set kind repeater
                } else {
                    set kind branch
                }
                puts $out [join [list $clock [expr {$level + 1}] [string map {\\ ""} [$inst getName]] \
                                     $master $loads $sinks $kind] "\t"]
                incr counted
                lappend next [list $out_net [expr {$level + 1}]]
            }
        }
        set frontier $next
    }
}
close $out
puts "clock_levels: $counted tree cells"
