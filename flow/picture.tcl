# -----------------------------------------------------------------------------
# picture.tcl : placed cells by unit, macros and pins as a map
# -----------------------------------------------------------------------------
# Usage: ODB=DATABASE MAP=FILE openroad -no_init -exit flow/picture.tcl
source flow/settings.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# =============================================================================
# Units by name
# =============================================================================
# Registers keep their RTL names, and the ACS array is the region's group.
set patterns {
    {^spare_}                                         spare
    {^g_channel.0.}                                   channel_0
    {^g_channel.1.}                                   channel_1
    {\.u_bm_gen\.}                                    branch_metric
    {\.u_llr\.}                                       llr
    {\.u_reverse\.}                                   reverse
    {^g_unit}                                         unit_control
    {^(u_fifo|u_merge|u_dispatch|llr_|clip_level)}    output
}

set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set found ""
    if {[$inst getGroup] ne "NULL"} {
        set found acs
    } else {
        foreach {pattern label} $patterns {
            if {[regexp $pattern $name]} {
                set found $label
                break
            }
        }
    }
    if {$found ne ""} {
        dict set unit $inst $found
        lappend pending $inst
    }
}

# =============================================================================
# Gates by connection
# =============================================================================
# Gates lost their names in mapping, so each takes the unit of the nearest
# named cell over nets of a few pins, which leaves out clocks, resets and the
# scan enable. Scan inputs and spares, which join unrelated logic, pass on
# nothing.
while {[llength $pending]} {
    set next {}
    foreach inst $pending {
        set label [dict get $unit $inst]
        if {$label eq "spare"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SCD SCE}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 12} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {[dict exists $unit $neighbour] || [[$neighbour getMaster] isBlock]} continue
                dict set unit $neighbour $label
                lappend next $neighbour
            }
        }
    }
    set pending $next
}

# =============================================================================
# Map
# =============================================================================
set file [open $::env(MAP) w]
set die [$block getDieArea]
puts $file "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    if {[[$inst getMaster] isBlock]} {
        puts $file "macro $corners"
    } elseif {[dict exists $unit $inst]} {
        puts $file "[dict get $unit $inst] $corners"
    } else {
        puts $file "other $corners"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $file "pin [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }
}
close $file
