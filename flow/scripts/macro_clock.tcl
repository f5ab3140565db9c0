# ==============================================================================
# macro_clock.tcl
# Register file clock pins back on buffers of their own
# ==============================================================================

# Each register file's clock pins taken off in pre_cts.tcl go back on a
# buffer of their own, placed at the pins. Its input is the net of the built
# tree, under the register file's own clock, whose arrival puts the register
# file MACRO_CLOCK_LEAD ps ahead of the registers' mean, closest first. The
# lead eases the register file's 50 ps input hold without moving its read
# data far from the registers that capture it.
set block [ord::get_db_block]
set macro_buffer_cell [expr {[info exists ::env(MACRO_CLOCK_BUFFER)] ? $::env(MACRO_CLOCK_BUFFER) : "BUFx12_ASAP7_75t_L"}]
set buffer_master [[ord::get_db] findMaster $macro_buffer_cell]
if {$buffer_master eq "NULL"} {
    error "macro_clock: no master $macro_buffer_cell"
}
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
if {![dict size $means]} {
    error "macro_clock: no clock arrival at the registers"
}
set lead [expr {[info exists ::env(MACRO_CLOCK_LEAD)] ? $::env(MACRO_CLOCK_LEAD) : 30.0}]
set target [expr {[sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $means]]] - $lead}]
puts [format "macro_clock: register files to be clocked at %.1f ps" $target]

# Nets of the tree below a clock net, through the tree's buffers only
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match {BUF*} [[$inst getMaster] getName]] || ![regexp {^(clk|delay)buf} [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found [$output getNet]
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# The tree net, driven by a tree buffer, whose arrival is nearest the wanted
# input arrival, with 0.2 ps for each um from the pin
proc best_tree_net {root_net pin_box wanted} {
    set block [ord::get_db_block]
    set best $root_net
    set best_cost 1e30
    foreach net [tree_nets $root_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(clk|delay)buf} [[$driver getInst] getName]]} {
            continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double([$block getDbUnitsPerMicron])}]
        set cost [expr {abs($arrival - $wanted) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

set groups [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name net_name
    dict lappend groups [list $inst_name $net_name] $pin_name
}

# First pass with an assumed buffer delay of 25 ps
set buffers {}
set count 0
dict for {key pins} $groups {
    lassign $key inst_name net_name
    set inst [$block findInst $inst_name]
    set root_net [$block findNet $net_name]
    if {$root_net eq "NULL"} {
        error "macro_clock: clock net $net_name of $inst_name is gone"
    }
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set buffer_name "macro_clock_buf_$count"
    set buffer_inst [odb::dbInst_create $block $buffer_master $buffer_name]
    set buffer_net [odb::dbNet_create $block "macro_clock_net_$count"]
    $buffer_net setSigType CLOCK
    incr count
    [$buffer_inst findITerm A] connect [best_tree_net $root_net $pin_box [expr {$target - 25.0}]]
    [$buffer_inst findITerm Y] connect $buffer_net
    foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $buffer_net
    }
    lappend buffers [list $buffer_name $root_net $pin_box $inst_name [lindex $pins 0]]

    # Just outside the macro's pin edge, level with its first clock pin
    set macro_box [$inst getBBox]
    set gap [expr {2 * [$block getDbUnitsPerMicron]}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $gap}]
    } else {
        set x [expr {[$macro_box xMax] + $gap / 2}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

# Second pass with each buffer's own delay
foreach buffer $buffers {
    lassign $buffer buffer_name root_net pin_box inst_name pin_name
    set input [[$block findInst $buffer_name] findITerm A]
    set input_arrival [get_property [get_pins $buffer_name/A] arrival_max_rise]
    set output_arrival -1
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/Y]]] {
        if {[get_property $load direction] eq "input"} {
            set output_arrival [tcl::mathfunc::max $output_arrival [get_property $load arrival_max_rise]]
        }
    }
    set delay [expr {$output_arrival - $input_arrival}]
    set net [best_tree_net $root_net $pin_box [expr {$target - $delay}]]
    if {$net ne [$input getNet]} {
        $input disconnect
        $input connect $net
    }
    puts [format "macro_clock: %s buffer delay %.1f ps, fed from %s" $inst_name $delay [$net getName]]
}
puts "macro_clock: $count register file clock buffers"

# ------------------------------------------------------------------------------
# Repeaters on far feeds
# ------------------------------------------------------------------------------

# A buffer fed from far away is clocked through a wire whose delay doesn't
# scale with the corner, while the registers' tree is made of cells: in run
# R19's node port the register files were 60 ps ahead of the registers at the
# slow corner and 66 ps behind them at the fast one, which took about 1,100
# hold buffer chains on their write data. With MACRO_CLOCK_REACH set, such a
# feed gets repeaters at most that many um apart, placed clear of the macros.
set reach [expr {[info exists ::env(MACRO_CLOCK_REACH)] ? $::env(MACRO_CLOCK_REACH) : 0}]
if {$reach > 0} {
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [$inst getBBox]
        }
    }

    # Above or below a macro that covers the point, whichever is nearer and
    # inside the core
    proc clear_of_macros {x y boxes core margin} {
        foreach box $boxes {
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                continue
            }
            set above [expr {[$box yMax] + $margin}]
            set below [expr {[$box yMin] - $margin}]
            if {$below < [$core yMin] || ($above <= [$core yMax] && $above - $y < $y - $below)} {
                set y $above
            } else {
                set y $below
            }
        }
        return [list $x $y]
    }

    set repeaters 0
    foreach buffer $buffers {
        set buffer_name [lindex $buffer 0]
        set inst  [$block findInst $buffer_name]
        set input [$inst findITerm A]
        set feed  [$input getNet]
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
        set needed [expr {int(ceil($distance / $reach)) - 1}]
        if {$needed < 1} {
            continue
        }
        $input disconnect
        set previous $feed
        for {set step 1} {$step <= $needed} {incr step} {
            set name "${buffer_name}_repeater_$step"
            set repeater [odb::dbInst_create $block $buffer_master $name]
            set net [odb::dbNet_create $block "${buffer_name}_net_$step"]
            $net setSigType CLOCK
            [$repeater findITerm A] connect $previous
            [$repeater findITerm Y] connect $net
            set fraction [expr {double($step) / ($needed + 1)}]
            lassign [clear_of_macros [expr {int($x0 + $fraction * ($x1 - $x0))}] \
                         [expr {int($y0 + $fraction * ($y1 - $y0))}] $macro_boxes $core [expr {2 * $units}]] x y
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            set previous $net
            incr repeaters
        }
        $input connect $previous
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    foreach buffer $buffers {
        lassign $buffer buffer_name root_net pin_box inst_name pin_name
        puts [format "macro_clock: %s/%s clocked at %.1f ps" $inst_name $pin_name \
            [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]]
    }
    puts "macro_clock: $repeaters repeaters on far feeds"
}
