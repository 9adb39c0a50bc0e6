# -----------------------------------------------------------------------------
# read_bus.tcl : stage lengths and slack of the sample read buses
# -----------------------------------------------------------------------------
# Each channel's bus is traced from the bank capture registers forward, one
# register stage at a time, to the registers in the units. Each register of a
# stage is measured from the registers of the previous stage that reach it:
# the longest such distance of the stage, its mean over the stage's
# registers, and the worst setup slack into the stage.

# The registers whose D input each register reaches, through gates only
proc fan_out {register} {
    set found [dict create]
    set seen  [dict create]
    set pending [list $register]
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set target [$load getInst]
                set name [$target getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set master [[$target getMaster] getName]
                if {[string match sg13g2_sdf* $master]} {
                    if {[[$load getMTerm] getName] eq "D"} { dict set found $name $target }
                } elseif {![[$target getMaster] isBlock]} {
                    lappend pending $target
                }
            }
        }
    }
    return [dict values $found]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set file [open $build_dir/reports/read_bus.txt w]
puts $file [format "%-8s %-6s %8s %10s %10s %10s" channel stage flops "max um" "mean um" "slack ns"]
foreach channel {0 1} {
    set stage {}
    foreach inst [$block getInsts] {
        if {[string match "g_channel?${channel}?.u_buffer.bank_capture*" [string map {\\ ""} [$inst getName]]]} {
            lappend stage $inst
        }
    }
    for {set step 1} {$step <= 4 && [llength $stage]} {incr step} {
        set reach [dict create]
        foreach source $stage {
            lassign [centre $source] sx sy
            foreach target [fan_out $source] {
                lassign [centre $target] tx ty
                set distance [expr {abs($tx - $sx) + abs($ty - $sy)}]
                if {![dict exists $reach $target] || $distance > [dict get $reach $target]} {
                    dict set reach $target $distance
                }
            }
        }
        if {![dict size $reach]} break

        set longest 0.0
        set total 0.0
        set slack 1e9
        dict for {target distance} $reach {
            set longest [expr {max($longest, $distance)}]
            set total [expr {$total + $distance}]
            set pin [get_pins -of_objects [get_cells [$target getName]] -filter "lib_pin_name == D"]
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        puts $file [format "%-8d %-6d %8d %10.0f %10.0f %10.3f" $channel $step [dict size $reach] \
            $longest [expr {$total / [dict size $reach]}] $slack]
        set stage [dict keys $reach]
    }
}
close $file
