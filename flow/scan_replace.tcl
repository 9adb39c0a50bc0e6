# -----------------------------------------------------------------------------
# scan_replace.tcl : every flop becomes its scan twin
# -----------------------------------------------------------------------------
# The twin is rebuilt in place of each flop under the same name, since odb
# swaps masters only between cells of equal pins. Its enable goes to scan_en
# and its scan input waits for stitching.
set enable_net  [[$block findBTerm scan_en] getNet]
set scan_master [[ord::get_db] findMaster $scan_cell]
set replaced 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} continue
    set name   [$inst getName]
    set group  [$inst getGroup]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $scan_master $name]
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $twin }
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable_net
    incr replaced
}

global_connect
puts "scan: $replaced flops replaced by $scan_cell"
