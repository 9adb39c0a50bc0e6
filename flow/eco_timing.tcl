# -----------------------------------------------------------------------------
# eco_timing.tcl : slack of the rev A1 ECO's paths at one corner in one mode
# -----------------------------------------------------------------------------
# Usage: ODB=candidate.odb SPEF=stem_CORNER.spef CORNER=slow|typ|fast
#        MODE=func|shift PATHS=list OUT=result openroad -no_init -exit flow/eco_timing.tcl
# PATHS holds one pin a line (instance/pin, unescaped), "eco PIN" for a pin on a path that the ECO made
# and "tap PIN" for the driver of a rev A0 net that the ECO loads. OUT gets
# the worst setup and hold path through each pin, and a last line that says
# how many pins were timed: a result without it is incomplete.
source flow/settings.tcl
set_thread_count 2

# One corner a session, as sign-off times them.
set corner $::env(CORNER)
set mode   $::env(MODE)
if {$mode ni {func shift}} { error "eco_timing: no mode $mode" }
source flow/corner_views.tcl
read_corner_views $corner
read_db $::env(ODB)
read_spef $::env(SPEF)

# Both modes as sign-off reads them: mode func holds scan_en and test_mode
# at 0 by case analysis, mode shift at 1.
set ::clock_tree_built 1
set ::test_pins_free   0
read_sdc flow/constraints/$mode.sdc

proc worst_path {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set worst {none - -}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[lindex $worst 0] ne "none" && $slack >= [lindex $worst 0]} continue
        set worst [list [format %.4f $slack] [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
    }
    return $worst
}

set file [open $::env(PATHS)]
set entries [split [string trim [read $file]] "\n"]
close $file
set out [open $::env(OUT) w]
set timed 0
foreach entry $entries {
    if {[llength $entry] != 2 || [lindex $entry 0] ni {eco tap}} { error "eco_timing: unparsed line: $entry" }
    lassign $entry kind name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_timing: no pin $name" }
    foreach {check delay} {setup max hold min} {
        puts $out [list $kind $name $corner $mode $check {*}[worst_path $pin $delay]]
    }
    incr timed
}
puts $out "complete $timed"
close $out
puts "eco_timing: $corner $mode, $timed pins"
