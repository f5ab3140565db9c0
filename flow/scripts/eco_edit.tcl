# ==============================================================================
# eco_edit.tcl
# Agent pins moved and ring paths repaired
# ==============================================================================

# Nothing here is found by coordinate: ports go by name, the edge and its
# southern half come from the die box, and each agent pin's height from the
# partition pin behind it, so the script serves a rebuilt base as it is.
# The changed nets are routed again in this session, incrementally, as the
# partitions' post-route repair does (route_repair.tcl), and every other wire
# stays as the base has it. The session's constraints are bent for the
# repair, so the ECO's figures come from a session of its own
# (eco_final.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/eco_report.tcl
load_design 6_0_base.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set pin_layer     M4
set agent_pattern agent_*
set ring_pattern  ring_*
set setup_margin  [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Order kept, least total distance from each target, by dynamic programming
# over the sites. Returns the cost and the site of each target.
proc assign_sites {targets sites} {
    set count [llength $targets]
    set site_count [llength $sites]
    set infinity 1e18
    set cost [lrepeat $site_count $infinity]
    set choices {}
    for {set i 0} {$i < $count} {incr i} {
        set target [lindex $targets $i]
        set next [lrepeat $site_count $infinity]
        set choice [lrepeat $site_count -1]
        set best $infinity
        set best_at -1
        for {set j $i} {$j <= $site_count - $count + $i} {incr j} {
            if {$i == 0} {
                set best 0
            } elseif {[lindex $cost [expr {$j - 1}]] < $best} {
                set best [lindex $cost [expr {$j - 1}]]
                set best_at [expr {$j - 1}]
            }
            lset next $j [expr {$best + abs($target - [lindex $sites $j])}]
            lset choice $j $best_at
        }
        set cost $next
        lappend choices $choice
    }
    set end -1
    set best $infinity
    for {set j 0} {$j < $site_count} {incr j} {
        if {[lindex $cost $j] < $best} {
            set best [lindex $cost $j]
            set end $j
        }
    }
    set assigned [lrepeat $count 0]
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        lset assigned $i [lindex $sites $end]
        set end [lindex $choices $i $end]
    }
    return [list $best $assigned]
}

# Centre of a pin or port, in database units
proc pin_centre {block name} {
    if {[string first / $name] < 0} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set box [[$block findITerm $name] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers from a port to the partition pin behind it, and that pin
proc chain_of {bterm} {
    set net [$bterm getNet]
    set buffers {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return [list $buffers $iterm]
            }
            if {$inst in $buffers} continue
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return [list $buffers ""]
            }
            set next $inst
        }
        if {$next eq "" || [llength [$net getITerms]] > 2} {
            return [list $buffers ""]
        }
        lappend buffers $next
        set net_before $net
        foreach iterm [$next getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ni [list NULL $net_before]} {
                set net [$iterm getNet]
            }
        }
    }
}
# ------------------------------------------------------------------------------
# Base figures
# ------------------------------------------------------------------------------

# Extraction re-encodes the wires that it reads, and a database written
# after it in the same session carried shorts (route_repair.tcl), so the base
# is extracted in a session of its own and this one reads the SPEF
set script [open $::env(OBJECTS_DIR)/6_0_base_extract.tcl w]
puts $script "read_db $::env(RESULTS_DIR)/6_0_base.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $::env(OBJECTS_DIR)/6_0_base.spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(OBJECTS_DIR)/6_0_base_extract.tcl \
    >& $::env(LOG_DIR)/6_0_base_extract.log
eco_report base $::env(OBJECTS_DIR)/6_0_base.spef 0

# The global router tracks the changes from the port buffers' moves on
# (below), and then routes the changed nets alone. top_global_route.tcl skips the incremental
# pair, which the base flow does not need, so the pair here takes the
# partitions as CORE masters itself, as that script does for a whole route,
# so that M7 stays open over them. The partitions are blocks again between
# the two calls, for placement and the detailed router.
proc eco_global_route {args} {
    set partitions {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend partitions $master [$master getType]
                $master setType CORE
            }
        }
    }
    set status [catch {uplevel 1 [list global_route {*}$args]} result options]
    foreach {master type} $partitions {
        $master setType $type
    }
    return -options $options $result
}
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.12

# Ring endpoints that the new budgets break, by the extracted slack, with
# the ring port and the pins on each path, and the wires on them that take
# longer than long_wire
set long_wire 60.0
set broken {}
set long_wires {}
foreach path [find_timing_paths -path_delay max -through [get_ports $ring_pattern] \
                  -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pins {}
    set last_pin ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {$last_pin ne "" && [string first / $pin] > 0 &&
            [get_property [get_pins $pin] direction] eq "input" &&
            $arrival - $last_arrival > $long_wire} {
            dict set long_wires $pin [list $last_pin [expr {$arrival - $last_arrival}]]
        }
        lappend pins $pin
        set last_pin $pin
        set last_arrival $arrival
    }
    set port [lsearch -inline -glob [lmap pin $pins {expr {[string first / $pin] < 0 ? $pin : [continue]}}] $ring_pattern]
    dict set broken [get_full_name [get_property $path endpoint]] \
        [list [get_property $path slack] $port $pins]
}
puts "eco: [dict size $broken] ring endpoints within $setup_margin ps of their budget"

set base_master {}
set base_location {}
foreach inst [$block getInsts] {
    dict set base_master [$inst getName] [[$inst getMaster] getName]
    dict set base_location [$inst getName] [$inst getLocation]
}

# ------------------------------------------------------------------------------
# Agent pins
# ------------------------------------------------------------------------------

set east_x   [$die xMax]
set south_y  [$core yMin]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set spacing [expr {2 * $track_step}]

set agent_bterms {}
set taken {}
set pin_width  0
set pin_height 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $agent_pattern [$bterm getName]]} {
        lappend agent_bterms $bterm
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMax] < $east_x} continue
    lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_width  [$box dx]
    set pin_height [$box dy]
}
if {![llength $agent_bterms]} {
    utl::error FLW 951 "eco: no port matches $agent_pattern"
}
if {!$pin_width} {
    utl::error FLW 952 "eco: no pin on the east edge to take the pin size from"
}

# The buses already on the east edge keep their stretch of it whole, gaps
# between their own pins too, and two tracks clear at each end
set blocked {}
set run_start ""
foreach y [lsort -integer $taken] {
    if {$run_start eq ""} {
        set run_start $y
    } elseif {$y - $run_end > [ord::microns_to_dbu 1.0]} {
        lappend blocked [list [expr {$run_start - $spacing}] [expr {$run_end + $spacing}]]
        set run_start $y
    }
    set run_end $y
}
if {$run_start ne ""} {
    lappend blocked [list [expr {$run_start - $spacing}] [expr {$run_end + $spacing}]]
}

# Free sites in runs between those stretches, every second track
set runs {}
set run {}
set first [expr {int(ceil(($south_y - $track_origin) / double($spacing)))}]
for {set y [expr {$track_origin + $first * $spacing}]} {$y + $pin_height / 2 <= $middle_y} {incr y $spacing} {
    set free 1
    foreach stretch $blocked {
        if {$y > [lindex $stretch 0] && $y < [lindex $stretch 1]} {
            set free 0
        }
    }
    if {$free} {
        lappend run $y
    } elseif {[llength $run]} {
        lappend runs $run
        set run {}
    }
}
if {[llength $run]} {
    lappend runs $run
}

set targets {}
set chains {}
foreach bterm $agent_bterms {
    lassign [chain_of $bterm] buffers partition_pin
    if {$partition_pin eq "" || ![llength $buffers]} {
        utl::error FLW 953 "eco: [$bterm getName] reaches no partition pin through a port buffer"
    }
    set box [$partition_pin getBBox]
    lappend targets [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set chains [$bterm getName] $buffers
}
set targets [lsort -integer -index 1 $targets]

# The wires of the agent nets, from each port through its buffers to the
# partition pin, go before any pin or buffer moves: the global router reads
# a changed net's routes from its wires, and a wire that no longer reaches
# its moved pin stopped it (GRT-0703). Without wires these nets are routed
# again from scratch.
set unrouted 0
foreach bterm $agent_bterms {
    set nets [list [$bterm getNet]]
    foreach buffer [dict get $chains [$bterm getName]] {
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}
puts "eco: $unrouted agent nets unrouted"
set count [llength $targets]

# The bus stays in one run: the one that takes it with least distance
set best ""
foreach run $runs {
    if {[llength $run] < $count} continue
    lassign [assign_sites [lmap target $targets {lindex $target 1}] $run] cost sites
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $sites]
    }
}
if {$best eq ""} {
    utl::error FLW 954 "eco: no free stretch of the east edge's southern half takes $count agent pins"
}
set assigned [lindex $best 1]

set pin_size [list [microns $pin_width] [microns $pin_height]]
set pin_x [expr {$east_x - $pin_width / 2}]
set offsets {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $targets $i] name target
    set y [lindex $assigned $i]
    place_pin -pin_name $name -layer $pin_layer -location [list [microns $pin_x] [microns $y]] \
        -pin_size $pin_size
    lappend offsets [expr {abs($y - $target)}]
}
puts "eco: $count agent pins from [microns [lindex $assigned 0]] to [microns [lindex $assigned end]] um,\
    at most [microns [tcl::mathfunc::max {*}$offsets]] um from the height of their partition pin"
# ------------------------------------------------------------------------------
# Agent buffers
# ------------------------------------------------------------------------------

# Each port buffer goes to its new pin. The repeaters that carried the bus
# along the south margin go, since the run through the corridor is short.
# The repeaters go before the global router starts tracking, since it reads
# a changed net's routes from the wires that it loaded at its start, and the
# agent nets' wires, gone above, no longer reach their moved pins (GRT-0703
# when a repeater was removed while it tracked). The port buffers then move
# while it tracks, which marks every agent net for routing.
set repeaters {}
foreach bterm $agent_bterms {
    foreach repeater [lrange [dict get $chains [$bterm getName]] 1 end] {
        lappend repeaters [$repeater getName]
    }
}
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
eco_global_route -start_incremental -allow_congestion
foreach bterm $agent_bterms {
    set port_buffer [lindex [dict get $chains [$bterm getName]] 0]
    set box [$bterm getBBox]
    set master [$port_buffer getMaster]
    set x [expr {min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax] - [$master getWidth]) / 2)}]
    set y [expr {max([$core yMin], ([$box yMin] + [$box yMax] - [$master getHeight]) / 2)}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
}
puts "eco: [llength $agent_bterms] port buffers moved, [llength $repeaters] repeaters removed"
# ------------------------------------------------------------------------------
# Ring repair
# ------------------------------------------------------------------------------

# The repair sees placement parasitics, which read up to tens of ps off the
# extraction on the long ring nets, either way. Each broken path's ring port
# therefore takes the difference on its budget, so that the repair starts
# from the extracted slack, and every other endpoint is cut from the repair.
# These constraints stay in this session.
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set offsets {}
set free_pins {}
dict for {endpoint record} $broken {
    lassign $record slack port
    set point [get_pins -quiet $endpoint]
    if {![llength $point]} {
        set point [get_ports $endpoint]
    }
    set estimated [get_property [lindex [find_timing_paths -path_delay max -to $point -group_path_count 1] 0] slack]
    set offset [expr {$estimated - $slack}]
    if {![dict exists $offsets $port] || $offset > [dict get $offsets $port]} {
        dict set offsets $port $offset
    }
}
set ring_budget [expr {[info exists ::env(RING_PORT_BUDGET)] ? $::env(RING_PORT_BUDGET) : 500}]
dict for {port offset} $offsets {
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set_input_delay {*}$core_edge -max [expr {$ring_budget + $offset}] [get_ports $port]
    } else {
        set_output_delay {*}$core_edge -max [expr {$ring_budget + $offset}] [get_ports $port]
    }
    puts "eco: $port budget [format %.1f [expr {$ring_budget + $offset}]] ps for the repair"
}

# A wire that takes longer than long_wire gets a repeater halfway, since
# sizing its driver leaves the wire's own delay
set repeater_count 0
dict for {load record} $long_wires {
    lassign $record driver delay
    lassign [pin_centre $block $driver] x0 y0
    lassign [pin_centre $block $load] x1 y1
    set name eco_repeater_$repeater_count
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $load] \
        -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
        -buffer_name $name -net_name $name
    lappend free_pins {*}[lmap pin [get_pins -of_objects [get_cells $name*]] {get_full_name $pin}]
    puts "eco: $name halfway along [format %.1f $delay] ps of wire from $driver to $load"
    incr repeater_count
}

set others {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $broken $endpoint]} {
        lappend others $endpoint
    }
}
set other_pins  [get_pins -quiet $others]
set other_ports [get_ports -quiet $others]
if {[llength $other_pins]} {
    set_false_path -setup -to $other_pins
}
if {[llength $other_ports]} {
    set_false_path -setup -to $other_ports
}

# Only the top's cells and nets on the broken ring paths, their repeaters
# and the port buffers of the agent bus may change. Clock nets and the
# partitions stay.
dict for {endpoint record} $broken {
    lappend free_pins {*}[lindex $record 2]
}
foreach bterm $agent_bterms {
    set port_buffer [lindex [dict get $chains [$bterm getName]] 0]
    foreach iterm [$port_buffer getITerms] {
        lappend free_pins [$port_buffer getName]/[[$iterm getMTerm] getName]
    }
}
set free_cells {}
set free_nets {}
foreach pin [lsort -unique $free_pins] {
    if {[string first / $pin] < 0} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set free_nets [$net getName] 1
    if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set free_cells [[$iterm getInst] getName] 1
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [dict keys $free_cells]]
unset_dont_touch [get_nets [dict keys $free_nets]]
puts "eco: [dict size $free_cells] cells free, [llength $others] other endpoints cut from the repair"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
dict for {endpoint record} $broken {
    set point [get_pins -quiet $endpoint]
    if {![llength $point]} {
        set point [get_ports $endpoint]
    }
    set repaired [get_property [lindex [find_timing_paths -path_delay max -to $point -group_path_count 1] 0] slack]
    puts "eco: $endpoint [format %.1f [lindex $record 0]] ps extracted, [format %.1f $repaired] ps after the repair"
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only the ECO's
# own cells move
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_master $name] &&
        [dict get $base_master $name] eq [[$inst getMaster] getName] &&
        [dict get $base_location $name] eq [$inst getLocation]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed cells added, moved or resized"


# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The changed nets get guides, and the detailed router routes them among the
# base's wires, to its own limit of 64 iterations. The trial on a scratch
# top stopped with DRT-1231 at five of u_stop_yp's pins (run R16). Finding
# every cell's pin access again got past it, but moves the access points
# under the existing wires, and the ring stop's incremental route then
# started like a route from nothing (12,785 violations against 4,414, run
# R17). On DRT-1231 the named pins' nets lose their wires and the route runs
# again instead.
eco_global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/5_route_eco_$attempt.log
    file delete $route_log
    set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
                     -verbose 1 -droute_end_iter 64]
    if {![catch {tee -file $route_log $command} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt == 4} {
        error $message $::errorInfo
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set cleared {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$route_block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 965 "eco: DRT-1231 names $pin, which has no net in the database"
        }
        set net [$iterm getNet]
        if {[lsearch -exact $cleared [$net getName]] < 0} {
            lappend cleared [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    if {![llength $cleared]} {
        utl::error FLW 965 "eco: DRT-1231 named no pin in $route_log"
    }
    utl::warn FLW 964 "eco: detailed route $attempt stopped on DRT-1231; wires of [llength $cleared] nets removed ([lrange $cleared 0 4]), routing again"
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
