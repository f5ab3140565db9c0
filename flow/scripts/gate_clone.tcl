# ==============================================================================
# gate_clone.tcl
# Clone wide clock gates into leaf-level gates
# ==============================================================================

# A fine gate over a wide register sits a whole subtree ahead of its
# registers, about 300 ps in the node port, which its enable loses against
# registers behind the root gate. Each such gate is split into clones of at
# most CLOCK_GATE_SINKS registers, grouped by place, so that each clone drives
# one leaf and is clocked just ahead of its registers. Gates that match
# CLOCK_GATE_KEEP (the root gates) stay whole, so that an idle partition
# still stops its tree at the root.
set sink_limit $::env(CLOCK_GATE_SINKS)
set keep_patterns [expr {[info exists ::env(CLOCK_GATE_KEEP)] ? $::env(CLOCK_GATE_KEEP) : ""}]
set block [ord::get_db_block]

# Halve a group of sinks across its longer side until each part fits
proc ::gate_clone_split {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]

    # Cut at a multiple of the limit, so that no part is left nearly empty
    set parts [expr {([llength $sorted] + $limit - 1) / $limit}]
    set cut [expr {(($parts + 1) / 2) * $limit}]
    set cut [expr {min($cut, [llength $sorted] - 1)}]
    return [concat [::gate_clone_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [::gate_clone_split [lrange $sorted $cut end] $limit]]
}

set gates 0
set clones 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set kept 0
    foreach pattern $keep_patterns {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {$kept} {
        continue
    }

    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] <= $sink_limit || [llength [$gated_net getBTerms]] > 0} {
        continue
    }

    set clock_net  [[$inst findITerm CLK] getNet]
    set enable_net [[$inst findITerm ENA] getNet]
    set test_net   [[$inst findITerm SE] getNet]
    set groups [::gate_clone_split $sinks $sink_limit]
    incr gates

    # The first group stays on the gate itself
    set number 0
    foreach group [lrange $groups 1 end] {
        incr number
        set clone [odb::dbInst_create $block $master "${name}_clone$number"]
        set net [odb::dbNet_create $block "[$gated_net getName]_clone$number"]
        $net setSigType CLOCK
        [$clone findITerm CLK] connect $clock_net
        [$clone findITerm ENA] connect $enable_net
        [$clone findITerm SE] connect $test_net
        [$clone findITerm GCLK] connect $net

        set x 0
        set y 0
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }

    # The original gate moves to its own group's centre
    set x 0
    set y 0
    foreach sink [lindex $groups 0] {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
}
puts "gate_clone: $gates gates split, $clones clones added, at most $sink_limit sinks a gate"
