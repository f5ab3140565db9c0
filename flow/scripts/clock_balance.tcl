# ==============================================================================
# clock_balance.tcl
# Delay the early register groups of the built tree
# ==============================================================================

# The tree builder balances each gated branch on its own and the branches
# against each other only coarsely: the mean arrival of a clock gate's
# registers differed by up to 75 ps at the slow corner, which made 4,000 hold
# misses between gated groups. Each group of registers is clocked through a
# first tree buffer that leads to no other clock gate. Groups whose mean
# arrival is early get delay buffers in front of those first buffers, or in
# front of their clock gate, so that every group's mean meets the latest
# one's.

set block [ord::get_db_block]
set delay_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set tolerance 8.0
set step 25.0

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

proc is_register_clock {iterm} {
    return [expr {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] &&
                  [[$iterm getMTerm] getName] eq "CLK"}]
}

proc is_tree_buffer {inst} {
    return [expr {[string match {BUF*} [[$inst getMaster] getName]] &&
                  [regexp {^(clk|delay)buf} [$inst getName]]}]
}

# Registers and clock gates below an input of the tree, through tree buffers
proc cone {iterm} {
    set registers {}
    set gates 0
    set queue [list $iterm]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$current getInst]
        if {[is_tree_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            foreach load [$output getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend queue $load
                }
            }
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
        } elseif {[is_register_clock $current]} {
            lappend registers $current
        }
    }
    return [list $registers $gates]
}

# The clock port that an input of the tree hangs from, through buffers and
# clock gates
proc source_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Root nets: the clock port's net and the output of every clock gate under it
set clock_port [expr {[info exists ::env(CLOCK_BALANCE_PORT)] ? $::env(CLOCK_BALANCE_PORT) : "clk"}]
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_balance: no clock port $clock_port"
}
set roots [list [$port getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [source_port [$inst findITerm CLK]] eq $clock_port} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}

# A group is the set of a root net's loads whose cones hold registers and
# no clock gate, except through a first buffer that drives gates too
set groups {}
foreach root $roots {
    set loads {}
    set registers {}
    foreach load [$root getITerms] {
        if {[$load getIoType] ne "INPUT" || [is_register_clock $load]} {
            continue
        }
        lassign [cone $load] cone_registers gates
        if {$gates == 0 && [llength $cone_registers]} {
            lappend loads $load
            lappend registers {*}$cone_registers
        }
    }
    foreach load [$root getITerms] {
        if {[$load getIoType] eq "INPUT" && [is_register_clock $load]} {
            lappend registers $load
        }
    }
    # Below a clock gate that drives no other gate, the delay goes ahead of
    # the gate, so that its enable keeps the time that the delay adds
    set driver [$root getFirstOutput]
    if {[llength $loads] && $driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set leaf 1
        foreach load [$root getITerms] {
            if {[$load getIoType] eq "INPUT" && ![is_register_clock $load] && [lindex [cone $load] 1] > 0} {
                set leaf 0
            }
        }
        if {$leaf} {
            set loads [list [[$driver getInst] findITerm CLK]]
        }
    }
    if {[llength $loads]} {
        lappend groups [list [$root getName] $loads $registers]
    }
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc group_mean {registers} {
    set sum 0.0
    foreach iterm $registers {
        set sum [expr {$sum + [get_property [sta_pin $iterm] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $registers]}]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

set added 0
set target ""
set previous {}
for {set round 0} {$round < 8} {incr round} {
    set means {}
    foreach group $groups {
        lassign $group root loads registers
        lappend means [group_mean $registers]
    }

    # The target is the latest group's mean before any delay is added. The
    # delay of one buffer is learned from the groups that got buffers.
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}$means]
    } else {
        set gains {}
        foreach mean $means before $previous_means count $previous {
            if {$count > 0} {
                lappend gains [expr {($mean - $before) / $count}]
            }
        }
        if {[llength $gains]} {
            set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
        }
    }

    set changed 0
    set index 0
    set previous {}
    foreach group $groups mean $means {
        lassign $group root loads registers
        set deficit [expr {$target - $mean}]
        set count [expr {int($deficit / $step + 0.5)}]
        if {$deficit <= $tolerance} {
            set count 0
        }
        lappend previous $count
        if {$count > 0} {
            set first [lindex $loads 0]
            lassign [[$first getInst] getLocation] x y
            set units [$block getDbUnitsPerMicron]
            set load_pins [lmap load $loads {sta_pin $load}]
            for {set i 0} {$i < $count} {incr i} {
                set buffer_name "clock_balance_${round}_${index}_$i"
                set net [get_nets [[$first getNet] getName]]
                insert_buffer -buffer_cell $delay_cell -net $net -load_pins $load_pins \
                    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                    -buffer_name $buffer_name -net_name "${buffer_name}_net"
                incr added
            }
            set changed 1
        }
        incr index
    }
    set previous_means $means
    puts [format "clock_balance: round %d, %d groups, means %.1f to %.1f ps against %.1f, %.1f ps a buffer, %d buffers so far" \
        $round [llength $groups] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $step $added]
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
