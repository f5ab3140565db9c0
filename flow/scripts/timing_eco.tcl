# ==============================================================================
# timing_eco.tcl
# Hold and setup repair on the routed database
# ==============================================================================

# Runs on the filled database before the final report, with the sign-off
# extraction of each corner, so that the repair sees the figures that
# sign-off judged. The pre-ECO database is kept as 6_0_pre_eco.odb, so a
# second run starts from the same point.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_pre_eco.odb 6_1_fill.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]

foreach {corner file} $::env(ECO_SPEF) {
    read_spef -corner $corner $file
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
# Names, not handles, since the repair may delete cells
set old_insts {}
set old_masters {}
foreach inst [$block getInsts] {
    lappend old_insts [$inst getName]
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# Repair with only new and resized cells free to move
remove_fillers
global_route -start_incremental

# Scan stitching runs after the ports are buffered, so a chain may start at
# its input pin with no buffer. Each such input gets one at its pin.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        set box [$bterm getBBox]
        set name "eco_input_[$bterm getName]"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        set output [odb::dbNet_create $block "${name}_out"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "timing_eco: buffer at input [$bterm getName]"
    }
}

# A leaf whose registers spread wider than the tree builder's cluster
# diameter misses the clock-pin slew limit, so its buffer goes up a size
set clock_diameter [expr {[ord::microns_to_dbu 40]}]
set upsized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } else {
            set point [$inst getLocation]
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {$driver eq "" || [llength $xs] < 2 || [[$driver getMaster] getName] ne "BUFx8_ASAP7_75t_L"} {
        continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $clock_diameter} {
        $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        lappend upsized $driver
    }
}
puts "timing_eco: [llength $upsized] clock leaf buffers upsized"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
set upsized_names [lmap inst $upsized {$inst getName}]
set locked {}
foreach name $old_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && $name ni $upsized_names &&
        [[$inst getMaster] getName] eq [dict get $old_masters $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}

# Every signal wire goes and the guides stay, so that the router redoes the
# whole block from them. Clearing only the changed nets and their neighbours
# within 2 um (about 17,500 nets) still stopped the router on DRT-1231 at an
# untouched pin (u_pipeline.r4_flit[175]/D, run R08), whose net a new cell's
# access had blocked.
set old_names [lsort $old_insts]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -sorted $old_names $name] < 0 || $name in $upsized_names ||
        [[$inst getMaster] getName] ne [dict get $old_masters $name]} {
        lappend changed $inst
    }
}
set cleared {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set cleared [$net getName] 1
}
puts "timing_eco: [llength $changed] new or changed cells, [dict size $cleared] nets rerouted"
global_route -end_incremental

# Detailed route as the flow does it
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_0_eco_unchecked.odb
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
