# ==============================================================================
# top_regions.tcl
# Placement regions of the top: the APB strip and the reset hub
# ==============================================================================

# Both regions steer global placement only, and post_global_place.tcl
# releases them once the cells are placed.
source $::env(FLOW_DIR)/torus_interface/apb_strip.tcl

# ------------------------------------------------------------------------------
# Reset hub
# ------------------------------------------------------------------------------

# The core reset synchronizer and the gates from its second stage to the net
# core_reset_n sit in the centre column, halfway between the five partitions'
# reset pins. Left free, the synchronizer followed its asynchronous input to
# the south edge under the node port and its test-mode OR followed scan_mode
# to the west end, and the released reset crossed the die twice on its way to
# u_stop_ym: 725 ps of wire and buffers, setup -586 ps at the top's tree
# stage (run R13). Its asynchronous input has a cycle of its own
# (set_max_delay 1000 in the SDC), so the long run belongs there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west  [$block findInst u_stop_xp]
set east  [$block findInst u_stop_xm]
set north [$block findInst u_stop_yp]
foreach {name inst} [list u_stop_xp $west u_stop_xm $east u_stop_yp $north] {
    if {$inst eq "NULL"} {
        utl::error FLW 930 "top_regions: $name is missing"
    }
}

# Cells on the path from the synchronizer's second stage to core_reset_n,
# found from the net's driver back through single-input buffers and
# inverters and two-input gates, up to the flop
proc reset_cone {block} {
    set net [$block findNet core_reset_n]
    if {$net eq "NULL"} {
        utl::error FLW 931 "top_regions: net core_reset_n is missing"
    }
    set cone {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[lsearch -exact $cone $inst] >= 0 || [string match u_core_reset_sync.* [$inst getName]]} {
            continue
        }
        lappend cone $inst
        if {[llength $cone] > 40} {
            utl::error FLW 932 "top_regions: the reset cone runs past 40 cells"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $cone
}

set centre_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
set centre_y [expr {([[$west getBBox] yMin] + [[$north getBBox] yMax]) / 2}]
set half     [expr {round(10.0 * $dbu)}]
set region [odb::dbRegion_create $block reset_hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
    [expr {$centre_x + $half}] [expr {$centre_y + $half}]
set group [odb::dbGroup_create $region reset_logic]

set count 0
foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count < 2} {
    utl::error FLW 933 "top_regions: $count core reset synchronizer cells found, at least its 2 flops expected"
}
set cone [reset_cone $block]
foreach inst $cone {
    $group addInst $inst
}
utl::info FLW 934 "top_regions: $count cells of the core reset synchronizer and [llength $cone] cells to core_reset_n kept within 10 um of ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}]) um"

# ------------------------------------------------------------------------------
# Reset release registers
# ------------------------------------------------------------------------------

# Each partition's release register and the gate that drives its rst_n pin
# stand within 5.5 um of that pin, outside the partition, so that the one-cycle
# run from the register stays short. The synchronizer's two-cycle run crosses
# the die to them. Boxes of 8 um would overlap across the 11.9 um channels
# between facing stops.
set reach [expr {round(5.5 * $dbu)}]
foreach {stage name} {reset_stage_xp u_stop_xp reset_stage_xm u_stop_xm reset_stage_yp u_stop_yp
                      reset_stage_ym u_stop_ym reset_stage_node u_node_port} {
    set partition [$block findInst $name]
    if {$partition eq "NULL"} {
        utl::error FLW 935 "top_regions: $name is missing"
    }
    set pin [$partition findITerm rst_n]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 936 "top_regions: $name/rst_n is missing or unconnected"
    }
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "$stage\$*" [$inst getName]] || [$inst getName] eq $stage} {
            lappend members $inst
        }
    }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend members [$driver getInst]
    }
    if {[llength $members] != 2} {
        utl::error FLW 937 "top_regions: [llength $members] cells found for $stage and the gate at $name/rst_n, 2 expected"
    }

    # Box on the outside of the partition's edge nearest the pin
    set outline [$partition getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gaps [dict create \
        west  [expr {$x - [$outline xMin]}] east  [expr {[$outline xMax] - $x}] \
        south [expr {$y - [$outline yMin]}] north [expr {[$outline yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    switch $side {
        west  { set box [list [expr {[$outline xMin] - $reach}] [expr {$y - $reach}] [$outline xMin] [expr {$y + $reach}]] }
        east  { set box [list [$outline xMax] [expr {$y - $reach}] [expr {[$outline xMax] + $reach}] [expr {$y + $reach}]] }
        south { set box [list [expr {$x - $reach}] [expr {[$outline yMin] - $reach}] [expr {$x + $reach}] [$outline yMin]] }
        north { set box [list [expr {$x - $reach}] [$outline yMax] [expr {$x + $reach}] [expr {[$outline yMax] + $reach}]] }
    }
    set die [$block getDieArea]
    lassign $box x0 y0 x1 y1
    set box [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                  [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]

    set region [odb::dbRegion_create $block release_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region release_$name]
    foreach inst $members {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
    utl::info FLW 938 "top_regions: $stage and [[$driver getInst] getName] kept on the $side side of $name within 5.5 um of its rst_n pin"
}
