# ==============================================================================
# route_repair.tcl
# Slew, setup and hold repair on the routed database
# ==============================================================================

# The stage reads the router's database and writes 6_1_fill.odb, which the
# final report, the abstract and sign-off read, so each run starts from the
# same route. Each round extracts the layout as sign-off does, repairs what
# misses, and routes the changed nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block  [ord::get_db_block]
set rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 0}]

# Extraction re-encodes the wires that it reads, and a database written after
# it carried hundreds of shorts, so each extraction runs in a session of its
# own on a written copy and this session only reads the SPEF
proc extract {odb name} {
    set script [open $::env(OBJECTS_DIR)/$name.tcl w]
    puts $script "read_db $odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $script "write_spef $::env(OBJECTS_DIR)/$name.spef"
    close $script
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(OBJECTS_DIR)/$name.tcl >& $::env(LOG_DIR)/$name.log
    read_spef $::env(OBJECTS_DIR)/$name.spef
}

# Clock pins of the registers over the limit, by the leaf that drives them
proc slow_clock_leaves {limit} {
    set leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] ||
            [get_property $pin slew_max] <= $limit} {
            continue
        }
        dict set leaves [[$iterm getNet] getName] 1
    }
    return [dict keys $leaves]
}

proc figures {round limit} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    set leaves [llength [slow_clock_leaves $limit]]
    puts [format "route_repair: round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load misses, %d clock leaves over %.0f ps" \
        $round $setup $hold $slews $loads $leaves $limit]
    return [expr {$setup < 0 || $hold < 0 || $slews || $loads || $leaves}]
}

# The detailed route keeps the base's wires. Run R16's node port stopped in
# it with DRT-1231 on an untouched flop's scan-enable pin, left without an
# access point next to the changed cells. Finding every cell's pin access
# again (pin_access) got past that, but moved the access points under the
# existing wires: the ring stop's incremental route then began at 12,785
# violations instead of 4,414, like a route from nothing, and came out 13 ps
# slower (run R17). So the route runs as it was, and on DRT-1231 the wires
# of the nets named are removed and the route runs again.
proc route_changed {name} {
    set block [ord::get_db_block]
    set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $::env(LOG_DIR)/${name}_route_$attempt.log
        file delete $log
        # tee runs its command at the global level, so the command goes as a
        # list with its values in it
        set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_repair_drc.rpt \
                         -verbose 1 -droute_end_iter $end_iteration]
        if {![catch {tee -file $log $command} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message $::errorInfo
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        set nets {}
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 965 "route_repair: DRT-1231 names $pin, which is not in the database"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 965 "route_repair: DRT-1231 names $pin, which has no net"
            }
            set net [$iterm getNet]
            if {[lsearch -exact $nets [$net getName]] < 0} {
                lappend nets [$net getName]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        if {![llength $nets]} {
            utl::error FLW 965 "route_repair: DRT-1231 named no pin in $log"
        }
        utl::warn FLW 964 "route_repair: detailed route $attempt stopped on DRT-1231; wires of [llength $nets] nets removed ([lrange $nets 0 4]), routing again"
    }
    utl::error FLW 966 "route_repair: detailed route stopped on DRT-1231 four times"
}

# ------------------------------------------------------------------------------
# Budgets on the routed tree
# ------------------------------------------------------------------------------

# The port budgets that the stage's SDC carries were taken from the tree's
# mean arrival with placement parasitics. They are read again on the
# extraction, as sign-off reads them, which moved the worst setup path by
# 12 ps on run R11.
set_propagated_clock [all_clocks]
extract $::env(RESULTS_DIR)/5_route.odb 5_4_repair_0
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

set setup_margin [expr {[info exists ::env(ROUTE_REPAIR_SETUP_MARGIN)] ? $::env(ROUTE_REPAIR_SETUP_MARGIN) : 10}]
# Slews and loads are held 5% inside their limits here, not the 20% of the
# earlier stages. The extraction is sign-off's, so 5% covers the rerouted
# nets, and at 20% the ring stop's first round buffered 102 nets for 68
# misses and its route stood at 400 to 600 violations after 20 iterations
# (run R20).
set slew_margin [expr {[info exists ::env(ROUTE_REPAIR_SLEW_MARGIN)] ? $::env(ROUTE_REPAIR_SLEW_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ROUTE_REPAIR_HOLD_MARGIN)] ? $::env(ROUTE_REPAIR_HOLD_MARGIN) : 5}]
set clock_slew   [expr {[info exists ::env(ROUTE_REPAIR_CLOCK_SLEW)] ? $::env(ROUTE_REPAIR_CLOCK_SLEW) : 1e9}]
set clock_buffer [expr {[info exists ::env(ROUTE_REPAIR_CLOCK_BUFFER)] ? $::env(ROUTE_REPAIR_CLOCK_BUFFER) : "BUFx16f_ASAP7_75t_L"}]

# The global router's incremental mode miscounts the edge usage of nets with
# a non-default rule, and on run R21's node port it stopped with GRT-0228 at a
# usage of 65535, an unsigned underflow. The tree's rules are therefore taken
# off here. Wires already routed keep their width and spacing, and only the
# rerouted clock nets lose the wider spacing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set extracted 0
for {set round 1} {$round <= $rounds} {incr round} {
    if {![figures $extracted $clock_slew]} {
        break
    }

    remove_fillers
    global_route -start_incremental -allow_congestion

    # Names, not handles, since the repair may delete cells
    set old_masters {}
    foreach inst [$block getInsts] {
        dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }

    # A leaf whose registers spread wide misses the clock-pin slew limit on
    # its routed wire, which the tree builder's estimate did not show, so its
    # buffer goes up in size
    set upsized 0
    foreach name [slow_clock_leaves $clock_slew] {
        set driver [[$block findNet $name] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            utl::warn FLW 961 "route_repair: clock leaf $name has no buffer to size"
            continue
        }
        if {[[[$driver getInst] getMaster] getName] ne $clock_buffer} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster $clock_buffer]
            incr upsized
        }
    }
    puts "route_repair: $upsized clock leaf buffers now $clock_buffer"

    # Changed nets get global route parasitics and the others the extracted
    # ones. The resizer refuses nets left stale by the sizing above, which
    # only the placement estimate clears.
    # After a detailed route in this session the global router holds no
    # routes (EST-0005 in the second round of run R13), and the placement
    # estimate stands for the changed nets
    estimate_parasitics -placement
    if {$round == 1} {
        estimate_parasitics -global_routing
    }
    read_spef $::env(OBJECTS_DIR)/5_4_repair_$extracted.spef

    # Slews and loads, then setup, then hold within the setup margin, so that
    # no hold buffer takes a path below it. Buffers are never removed: on run
    # R21's node port each removal left the global router's incremental count
    # of an edge at 65535 (GRT-0228), with or without non-default rules, and
    # without removal the same round passed its global route.
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin -verbose
    repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin -setup_margin $setup_margin -verbose

    # Only new and changed cells move
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_masters $name] || [dict get $old_masters $name] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "route_repair: round $round, $changed new or changed cells"

    # The new cells' nets left global routing a few cells over capacity on
    # run R12, where the base route had none, and the detailed router, which
    # sees the real tracks, takes them
    global_route -end_incremental -allow_congestion
    route_changed 5_4_repair_$round
    filler_placement $::env(FILL_CELLS)
    global_connect
    write_db $::env(OBJECTS_DIR)/5_4_repair_$round.odb
    extract $::env(OBJECTS_DIR)/5_4_repair_$round.odb 5_4_repair_$round
    set extracted $round
}

# With no round run, the routed database still needs its fillers, as the
# flow's own fill stage gives them
if {$extracted == 0} {
    filler_placement $::env(FILL_CELLS)
    global_connect
}

figures $extracted $clock_slew
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
