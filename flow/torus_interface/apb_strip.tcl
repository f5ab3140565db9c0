# ==============================================================================
# apb_strip.tcl
# Register block kept to the APB strip
# ==============================================================================

# The register block, the APB slave and the statistics counters keep to the
# APB strip west of the node port, beside the APB and scan pins, so that the
# strip is no plain channel. Only their registers keep their names through
# synthesis, and the logic between them follows. The group is made after the
# scan swap, which replaces every flop with a new instance.
set block [ord::get_db_block]
set node  [$block findInst u_node_port]
if {$node eq "NULL"} {
    utl::error FLW 925 "apb_strip: u_node_port is missing"
}
set node_box [$node getBBox]
set halo     [expr {round(1.08 * [$block getDbUnitsPerMicron])}]

set region [odb::dbRegion_create $block apb_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [[$block getCoreArea] xMin] [$node_box yMin] \
    [expr {[$node_box xMin] - $halo}] [$node_box yMax]
set group [odb::dbGroup_create $region apb_logic]

set count 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(registers|apb_slave|statistics)\.} [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 926 "apb_strip: no register-block instance found"
}

# The logic between the registers lost its names in synthesis. Left out of
# the group, it stood just outside the strip's edges, and 2,859 cells filled
# the channel above the strip and the node port's west end at 50 to 74% of
# the rows, with the strip's middle nearly empty (run R15): 534 of the top
# route's 1,350 violations after five iterations lay there. Each register's
# input cone joins the group: from its data and select inputs back through
# gates, up to flops, ports, partition pins and the nets that fan out to more
# than 64 pins (reset, scan enable, clocks).
proc apb_strip_cone {block group members} {
    set seen [dict create]
    set work {}
    foreach inst $members {
        dict set seen [$inst getId] 1
        lappend work $inst
    }
    set added 0
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
            if {[llength [$net getITerms]] > 65} continue
            if {[string match {*RESET*} [[$iterm getMTerm] getName]] ||
                [string match {*SET*} [[$iterm getMTerm] getName]]} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set cell [$driver getInst]
            if {[dict exists $seen [$cell getId]]} continue
            dict set seen [$cell getId] 1
            set master [$cell getMaster]
            if {[$master isSequential] || [$master getType] ne "CORE" || [$cell getGroup] ne "NULL" ||
                [regexp {^(reset_stage_|u_core_reset_sync\.)} [$cell getName]]} continue
            $group addInst $cell
            incr added
            lappend work $cell
        }
    }
    return $added
}
set members [$group getInsts]
set cone [apb_strip_cone $block $group $members]
set strip_area [expr {([$node_box xMin] - $halo - [[$block getCoreArea] xMin]) * double([$node_box getDY])}]
set cell_area 0.0
foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
utl::info FLW 929 "apb_strip: [format %.1f [expr {100.0 * $cell_area / $strip_area}]]% of the strip's area held by $count registers and $cone gates of their input cones"
# The strip is 25.6 um wide since run R17 (the node port's outline grew by
# 10.4 um), where the register block takes about 63% of it. Run R16 held
# 44% there with no routing violation in the strip; the partitions route
# clean at 60% to 63% of their rows.
if {$cell_area > 0.65 * $strip_area} {
    utl::error FLW 924 "apb_strip: the register block's cells take more than 65% of the strip"
}
utl::info FLW 927 "apb_strip: $count register-block instances kept west of x = [expr {([$node_box xMin] - $halo) / double([$block getDbUnitsPerMicron])}] um"
