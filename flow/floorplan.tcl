# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, regions, grid and spares of demod
# -----------------------------------------------------------------------------
source flow/views.tcl

read_verilog $build_dir/1_synth.v
link_design demod
set test_pins_free 1
read_sdc flow/constraints/func.sdc
set_parasitic_estimates

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# =============================================================================
# Synthesis cleanup
# =============================================================================
# No clock tree exists yet, so a bare call strips only the buffers that ABC
# inserted.
remove_buffers

# =============================================================================
# Outline
# =============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set core_site $found }
}
set row_height [um [$core_site getHeight]]
set site_width [um [$core_site getWidth]]

lassign $die_box  die_x0 die_y0 die_width die_height
lassign $core_box x0 y0 x1 y1
set core_width  [expr {$x1 - $x0}]
set core_height [expr {$y1 - $y0}]
if {$die_width * $die_height > $die_area_max} {
    error [format "die %.2f x %.2f um exceeds %.0f um2" $die_width $die_height $die_area_max]
}
if {abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-3} {
    error "core height $core_height um is not a whole number of rows"
}

initialize_floorplan -site $site -die_area $die_box -core_area $core_box

# Every constant load gets a tie of its own, which global placement keeps
# beside it. The outline above counts the two ties of synthesis, and the
# placement shares them again by location.
repair_tie_fanout -separation 5 [get_lib_pins [lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation 5 [get_lib_pins [lindex $tie_low 0]/[lindex $tie_low 1]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set file [open $build_dir/floorplan_area.txt w]
puts $file [format "%-24s %12.1f" "cell area um2"        $cell_area]
puts $file [format "%-24s %12.1f" "macro area um2"       $macro_area]
puts $file [format "%-24s %12.1f" "core area um2"        [expr {$core_width * $core_height}]]
puts $file [format "%-24s %12.3f" "utilization"          [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $file [format "%-24s %12.2f" "die width um"         $die_width]
puts $file [format "%-24s %12.2f" "die height um"        $die_height]
close $file

# =============================================================================
# Macros
# =============================================================================
# Each channel's four banks stand in its outer column as two facing pairs,
# pins inward around a pin channel that opens toward the FB columns. Each
# unit's first metric memory hangs from the north edge with its pins down,
# and its second sits on the south edge with its pins up, pushed to the
# column's outer side so that the south gap near the middle stays free.
proc plain {name} { return [string map {\\ ""} $name] }

proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orient} {
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    set x [expr {min(round(($x - $::x0) / $::site_width) * $::site_width + $::x0, floor(($::x1 - $width - $::x0) / $::site_width) * $::site_width + $::x0)}]
    set y [expr {min(round(($y - $::y0) / $::row_height) * $::row_height + $::y0, $::y1 - $height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend ::macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set macro_boxes {}
set bank_width  [um [[[ord::get_db] findMaster $bank_master] getWidth]]
set bank_height [um [[[ord::get_db] findMaster $bank_master] getHeight]]
set pin_channel $bank_channel
set channels    {}

foreach pattern $bank_patterns channel {0 1} {
    set banks [macros_of $bank_master $pattern]
    if {[llength $banks] != 4} { error "channel $channel has [llength $banks] banks, not 4" }
    set x [expr {$channel == 0 ? $x0 + $outer_lane + $halo_side : $x1 - $outer_lane - $halo_side - $bank_width}]
    set y $y0
    foreach {upper lower} [list [lindex $banks 2] [lindex $banks 3] [lindex $banks 0] [lindex $banks 1]] {
        place $lower $x $y MX
        set channel_y [expr {$y + $bank_height}]
        set y [expr {$channel_y + $pin_channel}]
        place $upper $x $y R0
        lappend channels [list $x $channel_y [expr {$x + $bank_width}] $y]
        set y [expr {$y + $bank_height + $back_gap}]
    }
    set north_band($channel) [list $x [expr {$y - $back_gap}] [expr {$x + $bank_width}] $y1]
}

set alpha_width  [um [[[ord::get_db] findMaster $alpha_master] getWidth]]
set alpha_height [um [[[ord::get_db] findMaster $alpha_master] getHeight]]
set column_x0    [expr {$x0 + $outer_lane + $halo_side + $bank_width + $column_gap}]
set column_x1    [expr {$x1 - $outer_lane - $halo_side - $bank_width - $column_gap}]
set column_width [expr {($column_x1 - $column_x0) / $fb_units}]
set die_middle   [expr {$die_width / 2.0}]

for {set unit 0} {$unit < $fb_units} {incr unit} {
    set memories [macros_of $alpha_master [lindex $alpha_patterns $unit]]
    if {[llength $memories] != 2} { error "unit $unit has [llength $memories] metric memories, not 2" }
    set left   [expr {$column_x0 + $unit * $column_width}]
    set right  [expr {$left + $column_width}]
    set centre [expr {($left + $right) / 2.0}]
    place [lindex $memories 0] [expr {$centre - $alpha_width / 2.0}] [expr {$y1 - $alpha_height}] R0
    if {$centre <= $die_middle + 1.0} {
        place [lindex $memories 1] $left $y0 MX
    } else {
        place [lindex $memories 1] [expr {$right - $alpha_width}] $y0 MX
    }
    set column($unit) [list $left $right]
}

# The south gap is the free stretch of the south edge nearest the middle.
set gap_left  [expr {$x0 + $bank_width}]
set gap_right [expr {$x1 - $bank_width}]
foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 > $y0 + 1.0} continue
    if {$bx1 <= $die_middle + 1.0 && $bx1 > $gap_left}  { set gap_left $bx1 }
    if {$bx0 >= $die_middle - 1.0 && $bx0 < $gap_right} { set gap_right $bx0 }
}
if {$gap_right - $gap_left < 200.0} { error "south gap of [expr {$gap_right - $gap_left}] um is too narrow" }

set row_min_width 20.0
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin -row_min_width $row_min_width

# =============================================================================
# Bank lanes
# =============================================================================
# Banks block Metal1 to Metal4, so the write bus and bank controls that join a
# stack's two pin channels pass beside it. A lane beside each stack is kept
# free of rows, which leaves its Metal2 and Metal4 tracks to those nets. A
# placement blockage would serve as well, but the global placer then counts
# its area into the ACS region and stops (GPL-0301). A narrower lane on the
# die-edge side serves the outer ends of the pin channels.
proc cut_lane {lane_x0 lane_y0 lane_x1 lane_y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[um [$box yMin]] >= $lane_y1 || [um [$box yMax]] <= $lane_y0} continue
        if {[um [$box xMin]] >= $lane_x1 || [um [$box xMax]] <= $lane_x0} continue
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set step   [$row getSpacing]
        lassign [$row getOrigin] row_x row_y
        set row_x1 [$box xMax]
        odb::dbRow_destroy $row
        set left_sites  [expr {max(0, ([dbu $lane_x0] - $row_x) / $step)}]
        set right_x     [expr {$row_x + int(ceil(([dbu $lane_x1] - $row_x) / double($step))) * $step}]
        set right_sites [expr {max(0, ($row_x1 - $right_x) / $step)}]
        set least [expr {[dbu $::row_min_width] / $step}]
        if {$left_sites >= $least} {
            odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites >= $least} {
            odb::dbRow_create $::block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $step
        }
    }
}

foreach channel {0 1} {
    lassign $north_band($channel) bx0 by0 bx1 by1
    if {$channel == 0} {
        set lane_x0 [expr {$bx1 + $halo_side}]
        set lane_x1 [expr {$lane_x0 + $bank_lane}]
    } else {
        set lane_x1 [expr {$bx0 - $halo_side}]
        set lane_x0 [expr {$lane_x1 - $bank_lane}]
    }
    cut_lane $lane_x0 $y0 $lane_x1 $by0
    if {$channel == 0} {
        cut_lane $x0 $y0 [expr {$x0 + $outer_lane}] $by0
    } else {
        cut_lane [expr {$x1 - $outer_lane}] $y0 $x1 $by0
    }
}

# =============================================================================
# Pins
# =============================================================================
# Pins go in the order given, evenly spread over a stretch of one edge. A
# port that an earlier pattern matched keeps its first place (ddc0_i* also
# matches ddc0_idx).
proc spread {ports edge from to layer} {
    set names {}
    foreach pattern $ports {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $names} { lappend group $name }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            north { set location [list $position $::die_height]; set size {0.3 1.0} }
            south { set location [list $position 0];             set size {0.3 1.0} }
            west  { set location [list 0 $position];             set size {1.0 0.3} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set ddc_order {valid type sym idx i* q*}
foreach channel {0 1} {
    lassign $north_band($channel) bx0 by0 bx1 by1
    set ports {}
    foreach field $ddc_order { lappend ports ddc${channel}_$field }
    spread $ports north [expr {$bx0 + 60}] [expr {$bx1 - 60}] $pin_layer_ns
}

set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
spread {llr_valid llr_ready llr_first llr_type llr_chan llr_data*} south \
    [expr {$gap_middle - 90}] [expr {$gap_middle + 90}] $pin_layer_ns

lassign $north_band(0) bx0 by0 bx1 by1
spread {clk_core clk_dec rst_core_n rst_dec_n test_mode scan_en scan_in* scan_out*} west \
    [expr {$by0 + 20}] [expr {$by1 - 20}] $pin_layer_ew

# =============================================================================
# Regions
# =============================================================================
# Each ACS array is fenced with its own logic, found as the fan-in cone of its
# state registers back to the nearest registers, since ABC leaves no
# hierarchy in the names of combinational cells.
proc sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}

proc fan_in_cone {registers} {
    set members $registers
    set seen [dict create]
    foreach register $registers { dict set seen [$register getName] 1 }
    set pending $registers
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $seen [$source getName]] || [sequential $source]} continue
                dict set seen [$source getName] 1
                lappend members $source
                lappend pending $source
            }
        }
    }
    return $members
}

for {set unit 0} {$unit < $fb_units} {incr unit} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp [format $acs_expression $unit] [plain [$inst getName]]] && [sequential $inst]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} { error "no ACS registers match [format $acs_expression $unit]" }
    set members [fan_in_cone $registers]
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set side   [expr {sqrt($area / $acs_density / 2.0)}]
    lassign $column($unit) left right
    set centre [expr {($left + $right) / 2.0}]
    set top    [expr {$y1 - $alpha_height - $halo_pin - $pin_rows}]
    set region [odb::dbRegion_create $block acs_$unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu [expr {$centre - $side}]] [dbu [expr {$top - $side}]] \
                              [dbu [expr {$centre + $side}]] [dbu $top]
    set group [odb::dbGroup_create $region acs_$unit]
    foreach inst $members { $group addInst $inst }
    puts [format "region acs_%d: %d cells, %.0f um2, %.0f x %.0f um" \
        $unit [llength $members] $area [expr {2 * $side}] $side]
}

# =============================================================================
# Power grid
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Metal5 straps run across every memory over its upright Metal4 supply pins
# and are taken up to the TopMetal1 straps.
define_pdn_grid -name memories -macro -cells [list $bank_master $alpha_master] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4.0}] -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $strap_layer]

pdngen

# =============================================================================
# Spares
# =============================================================================
source flow/spares.tcl

# =============================================================================
# Reset synchronisers
# =============================================================================
# The raw reset pins are on the west edge, and the global placer left each
# synchroniser beside them, far from the registers that it clears
# (u_dec_reset 0.48 ns from the clk_dec mean, run release_02). The decoder
# reset and the FIFO's core-reset synchroniser are set beside the LLR pins,
# where the FIFO and every clk_dec register are placed, and held there
# through global placement. The raw reset is carried to them under its
# bound. An exclusive region of four cells made the global placer diverge
# (GPL-0305).
set reset_sync_names {u_dec_reset.u_release u_fifo.u_core_reset_sync}
set reset_sync_lift  100.0

set synchronisers {}
foreach prefix $reset_sync_names {
    set first {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix.stage1*" [plain [$inst getName]]] && [sequential $inst]} {
            lappend first $inst
        }
    }
    if {[llength $first] != 1} { error "synchroniser $prefix: [llength $first] first stages" }
    set second {}
    foreach iterm [[lindex $first 0] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [sequential [$load getInst]]} { lappend second [$load getInst] }
        }
    }
    if {[llength $second] != 1} { error "synchroniser $prefix: [llength $second] second stages" }
    lappend synchronisers {*}$first {*}$second
}

set pin_x {}
foreach port [get_ports llr_*] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set sync_centre [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
set sync_y [expr {$y0 + round($reset_sync_lift / $row_height) * $row_height}]

set sync_width 0.0
foreach inst $synchronisers { set sync_width [expr {$sync_width + [um [[$inst getMaster] getWidth]]}] }
set sync_row NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([um [$box yMin]] - $sync_y) < 1e-3 && [um [$box xMin]] <= $sync_centre - $sync_width
        && [um [$box xMax]] >= $sync_centre + $sync_width} { set sync_row $row }
}
if {$sync_row eq "NULL"} { error "no row at y $sync_y um for the reset synchronisers" }
set sync_x [expr {$x0 + round(($sync_centre - $sync_width / 2 - $x0) / $site_width) * $site_width}]
foreach inst $synchronisers {
    $inst setOrient [$sync_row getOrient]
    $inst setLocation [dbu $sync_x] [dbu $sync_y]
    $inst setPlacementStatus FIRM
    puts [format "reset synchroniser %s at (%.2f, %.2f) um" [plain [$inst getName]] $sync_x $sync_y]
    set sync_x [expr {$sync_x + [um [[$inst getMaster] getWidth]]}]
}


global_connect
write_db $build_dir/2_floorplan.odb
