# ==============================================================================
# partition_clock.tcl
# Clock trunk to the partitions, balanced against the top's registers
# ==============================================================================

# The partitions' clock pins were taken off the tree in pre_cts.tcl, so the
# tree builder has clocked the top's own registers alone. Each partition's
# registers sit its own insertion delay (PARTITION_LATENCY, ps at the slow
# corner) behind its clock pin. The trunk built here reaches every clock pin
# so that pin arrival plus that delay meets the mean arrival of the top's
# registers: delay is added on a partition's branch when it is early, and
# ahead of the top's tree when the partitions are late.

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_name core_clk
set tolerance 8.0

# ------------------------------------------------------------------------------
# Partition insertion delays
# ------------------------------------------------------------------------------

if {![info exists ::env(PARTITION_LATENCY)] || [llength $::env(PARTITION_LATENCY)] % 2} {
    error "partition_clock: PARTITION_LATENCY must list each partition with its insertion delay in ps"
}
set partition_latency [dict create {*}$::env(PARTITION_LATENCY)]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_buffer {master name input_net location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $net
}

# Slow-corner late arrival at a pin, in ps
proc pin_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc top_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "partition_clock: $clock reaches no register of the top"
    }
    return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]]
}

proc refresh_timing {} {
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The root net is the clock port's net, which also feeds the tree's root
set root_net [[$block findBTerm $clock_name] getNet]
set root_box [[lindex [[$block findBTerm $clock_name] getBPins] 0] getBBox]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

set partitions {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne [$root_net getName]} {
        error "partition_clock: $inst_name/$pin_name was on $net_name, not the clock port's net"
    }
    set inst [$block findInst $inst_name]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $partition_latency $master_name]} {
        error "partition_clock: no insertion delay for $master_name"
    }
    set pin_box [[$inst findITerm $pin_name] getBBox]
    lappend partitions [list $inst_name $pin_name $master_name \
        [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

# The port stands on the south edge below the node port. The first trunk
# buffer sits at the port, the second in the channel above the node port,
# straight over it on M7, and a third in the channel above the middle band,
# where every ring stop has its clock pin.
set node_port_top 0
set middle_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "node_port"} {
        set node_port_top [$box yMax]
    } elseif {[$box yMin] > $middle_top && [$box yMin] < [$die yMax] / 2} {
        set middle_top [$box yMax]
    }
}
if {$node_port_top == 0 || $middle_top == 0} {
    error "partition_clock: can't find the node port and the middle band"
}
set channel [um 5.0]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set trunk_south  [add_buffer $trunk_master partition_clock_trunk_0 $root_net \
    [list $root_x [expr {[$root_box yMax] + [um 3.0]}]]]
set trunk_middle [add_buffer $trunk_master partition_clock_trunk_1 $trunk_south \
    [list $centre_x [expr {$node_port_top + $channel}]]]
set trunk_north  [add_buffer $trunk_master partition_clock_trunk_2 $trunk_middle \
    [list $centre_x [expr {$middle_top + $channel}]]]

# One branch buffer at each clock pin, fed from the nearer trunk buffer
set branches {}
foreach partition $partitions {
    lassign $partition inst_name pin_name master_name x y
    set feed [expr {$master_name eq "node_port" ? $trunk_middle : $trunk_north}]
    set offset [expr {$y > [$die yMax] / 2 ? -[um 2.0] : [um 2.0]}]
    if {$master_name eq "node_port"} {
        set offset [um 2.0]
    }
    set branch_name "partition_clock_[string map {. _} $inst_name]"
    set branch_net [add_buffer $trunk_master $branch_name $feed [list $x [expr {$y + $offset}]]]
    [[$block findInst $inst_name] findITerm $pin_name] connect $branch_net
    dict set branches $inst_name [list $pin_name $master_name $branch_name 0]
}
global_connect
refresh_timing

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Delay buffers go in front of a branch buffer, or in front of the tree's
# root when a partition is late. Each round re-times the placed trunk, and
# the delay of one buffer is taken as 20 ps until a round has measured it.
set top_delays 0
set step 20.0
set root_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![string match partition_clock_trunk_* [[$iterm getInst] getName]]} {
        lappend root_loads $iterm
    }
}
set top_net $root_net
for {set round 0} {$round < 12} {incr round} {
    set target [top_mean_arrival $clock_name]
    set latest -1e9
    set changed 0
    set report {}
    dict for {inst_name branch} $branches {
        lassign $branch pin_name master_name branch_name added
        set arrival [expr {[pin_arrival $inst_name/$pin_name] + [dict get $partition_latency $master_name]}]
        set error [expr {$target - $arrival}]
        lappend report [format "%s %.1f" $inst_name $error]
        set latest [expr {max($latest, -$error)}]
        set count [expr {int($error / $step + 0.5)}]
        if {$error > $tolerance && $count > 0} {
            set branch_inst [$block findInst $branch_name]
            set location [$branch_inst getLocation]
            for {set i 0} {$i < $count} {incr i} {
                set input [[$branch_inst findITerm A] getNet]
                set delay_net [add_buffer $delay_master "${branch_name}_delay_$added" $input $location]
                [$branch_inst findITerm A] disconnect
                [$branch_inst findITerm A] connect $delay_net
                incr added
            }
            dict set branches $inst_name [list $pin_name $master_name $branch_name $added]
            set changed 1
        }
    }
    puts [format "partition_clock: round %d, top mean %.1f ps, target minus arrival: %s" $round $target [join $report {, }]]

    # A late partition delays the top's own tree at its root
    set count [expr {int($latest / $step + 0.5)}]
    if {$latest > $tolerance && $count > 0} {
        for {set i 0} {$i < $count} {incr i} {
            set delay_net [add_buffer $delay_master "partition_clock_top_delay_$top_delays" $top_net \
                [list $root_x [expr {[$root_box yMax] + [um 4.0]}]]]
            foreach iterm $root_loads {
                $iterm disconnect
                $iterm connect $delay_net
            }
            set top_net $delay_net
            incr top_delays
        }
        set changed 1
    }
    if {!$changed} {
        break
    }
    global_connect
    refresh_timing
}
if {$changed} {
    error "partition_clock: the trunk did not balance in $round rounds"
}
puts "partition_clock: balanced with $top_delays delay buffers ahead of the top's tree"
