# ==============================================================================
# agent_pins.tcl
# Agent bus pins on the east edge, on M4 and M6
# ==============================================================================

# Placed by the pin placer on every other M4 track, the 489 agent pins left
# the top's detailed route with shorts in the via stacks to M5 and M6 at those
# pins through 54 iterations (run R18). Here they keep the pin placer's order
# and stand at an even spread over every fourth M4 track and every third M6
# track clear of the grid's M6 straps, 0.192 um apart on either layer. The
# pin placer cannot keep a wider pitch on one edge alone, and with these pins
# fixed ahead of it, it failed on the north edge (PPL-0107), so they are moved
# after it and the stage's database is written again.
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set pin_length 0.084

set names {}
foreach port [$block getBTerms] {
    foreach pattern $::env(PINS_EAST) {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
}
if {![llength $names]} {
    utl::error FLW 960 "agent_pins: no port matches $::env(PINS_EAST)"
}
# The pin placer's order along the edge is kept, since it follows the
# placement of the cells behind the pins
proc pin_height {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set names [lsort -unique $names]
set names [lsort -integer -index 1 [lmap name $names {list $name [pin_height $block $name]}]]
set names [lmap entry $names {lindex $entry 0}]

# Free tracks of a layer, every step-th one, clear of the grid's straps on it
proc free_tracks {block layer_name step} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count pitch
    set half    [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set blocked {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend blocked [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
                }
            }
        }
    }
    set core   [$block getCoreArea]
    set tracks {}
    for {set index 0} {$index < $count} {incr index $step} {
        set y [expr {$origin + $index * $pitch}]
        if {$y - $half < [$core yMin] || $y + $half > [$core yMax]} continue
        set free 1
        foreach range $blocked {
            if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks [list $y $layer_name]
        }
    }
    return $tracks
}

# Slots on both layers, bottom to top, taken at an even spread
set slots {}
foreach {layer_name step} $::env(EAST_PIN_TRACKS) {
    lappend slots {*}[free_tracks $block $layer_name $step]
}
set slots [lsort -integer -index 0 $slots]
if {[llength $slots] < [llength $names]} {
    utl::error FLW 961 "agent_pins: [llength $slots] free slots for [llength $names] pins"
}

suppress_message PPL 70
set x [expr {([$die xMax] - round($pin_length * $units / 2)) / double($units)}]
set spread [expr {double([llength $slots]) / [llength $names]}]
set index 0
foreach name $names {
    lassign [lindex $slots [expr {int($index * $spread)}]] y layer_name
    set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
    place_pin -pin_name $name -layer $layer_name -location [list $x [expr {double($y) / $units}]] \
        -pin_size [list $pin_length [expr {double($width) / $units}]] -force_to_die_boundary
    incr index
}
unsuppress_message PPL 70
utl::info FLW 962 "agent_pins: [llength $names] pins in [llength $slots] slots on $::env(EAST_PIN_TRACKS)"

orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_pin_placement $::env(RESULTS_DIR)/3_2_place_iop.tcl
