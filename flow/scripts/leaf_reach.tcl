# ==============================================================================
# leaf_reach.tcl
# Far registers of a clock leaf moved to a nearer sibling leaf
# ==============================================================================

# The tree builder's clusters can end up wider than its diameter limit once
# the registers are legalised. Run R19's node port had a leaf buffer at x 171
# um driving eject output registers at x 180 to 187 um and four grant and
# retry registers at x 125 um, 88 ps of leaf delay at the fast corner, so
# u_send.lost[2] was clocked 113 ps after the registers' mean and missed hold
# on arb_gnt_in[2] by 54 ps after repair. A register farther than
# LEAF_REACH um from its leaf buffer moves to the nearest leaf buffer fed by
# the same net, which carries the same gated clock, if that one is at least
# half the reach nearer.
set block [ord::get_db_block]
set reach [expr {round([expr {[info exists ::env(LEAF_REACH)] ? $::env(LEAF_REACH) : 20}] * [$block getDbUnitsPerMicron])}]

proc leaf_distance {inst x y} {
    lassign [$inst getLocation] leaf_x leaf_y
    return [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
}

# Moves go through the timer's network edits, and the parasitics are
# estimated again after them, since the resizer refuses a design with nets
# changed since the last estimate (EST-0104 in clock_balance.tcl)
set sta_pin_of [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical clkbuf_leaf_*/Y]] {
    dict set sta_pin_of [sta::sta_to_db_pin $pin] $pin
}

# Leaf buffers by the net that feeds them
set siblings [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    dict lappend siblings [[$input getNet] getName] $inst
}

set moved 0
dict for {parent leaves} $siblings {
    if {[llength $leaves] < 2} continue
    foreach leaf $leaves {
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set sink [$iterm getInst]
            if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
            lassign [$sink getLocation] x y
            set distance [leaf_distance $leaf $x $y]
            if {$distance <= $reach} continue
            set best $leaf
            set best_distance $distance
            foreach other $leaves {
                set other_distance [leaf_distance $other $x $y]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best eq $leaf || $best_distance > $distance - $reach / 2} continue
            set pin [dict get $sta_pin_of $iterm]
            disconnect_pin [get_nets -of_objects $pin] $pin
            connect_pin [get_nets -of_objects [dict get $sta_pin_of [$best findITerm Y]]] $pin
            incr moved
        }
    }
}
utl::info FLW 963 "leaf_reach: $moved registers moved to a nearer leaf of their branch"
estimate_parasitics -placement
