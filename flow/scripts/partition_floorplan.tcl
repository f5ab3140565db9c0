# ==============================================================================
# partition_floorplan.tcl
# Partition macro placement and pin sides
# ==============================================================================

# The outline is set by DIE_AREA and CORE_AREA in the partition's config.mk.
# This script places the macros and assigns every port to a side. The pins
# themselves are placed later by place_pins within those sides, once the
# power grid and a first placement exist.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Macro pairs
# ------------------------------------------------------------------------------

# Macros stand upright at the south edge in mirrored pairs, MY on the west and
# R0 on the east, so that both pin edges (M4, on the macro's left side) face
# the logic strip between them. Pairs abut back to back. The east-most pair is
# set back from the east edge, because the logic behind the east pins needs
# the room. MACRO_PAIR_ORDER lists the masters from west to east.
set pairs {}
foreach master_name $::env(MACRO_PAIR_ORDER) {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend macros [$inst getName]
        }
    }
    set macros [lsort -dictionary $macros]
    if {[llength $macros] == 0 || [llength $macros] % 2} {
        utl::error FLW 921 "partition_floorplan: [llength $macros] instances of $master_name, an even number is needed"
    }
    foreach {west east} $macros {
        lappend pairs [list $west $east]
    }
}

set placed_macros [concat {*}$pairs]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed_macros} {
        utl::error FLW 922 "partition_floorplan: macro [$inst getName] has no place in MACRO_PAIR_ORDER"
    }
}

set strip   $::env(MACRO_STRIP_WIDTH)
set setback $::env(MACRO_EAST_SETBACK)

set pair_widths 0.0
foreach pair $pairs {
    set width [microns [[[$block findInst [lindex $pair 0]] getMaster] getWidth]]
    set pair_widths [expr {$pair_widths + 2 * $width + $strip}]
}

set x [expr {[microns [$core xMax]] - $setback - $pair_widths}]
set y [microns [$core yMin]]
foreach pair $pairs {
    lassign $pair west east
    set width [microns [[[$block findInst $west] getMaster] getWidth]]
    place_macro -macro_name $west -location [list $x $y] -orientation MY
    place_macro -macro_name $east -location [list [expr {$x + $width + $strip}] $y] -orientation R0
    set x [expr {$x + 2 * $width + $strip}]
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------

set boxes {}
foreach name $placed_macros {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 923 "partition_floorplan: macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            utl::error FLW 924 "partition_floorplan: macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    utl::info FLW 925 "partition_floorplan: $name at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient]"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

# PINS_WEST, PINS_EAST, PINS_NORTH and PINS_SOUTH list port name patterns.
# Every port must fall on exactly one side, and every pattern must match.
set side_of {}
foreach {side variable} {left PINS_WEST right PINS_EAST top PINS_NORTH bottom PINS_SOUTH} {
    if {![info exists ::env($variable)]} continue
    foreach pattern $::env($variable) {
        set found 0
        foreach port [$block getBTerms] {
            if {[string match $pattern [$port getName]]} {
                if {[dict exists $side_of [$port getName]]} {
                    utl::error FLW 926 "partition_floorplan: port [$port getName] is on two sides"
                }
                dict set side_of [$port getName] $side
                incr found
            }
        }
        if {!$found} {
            utl::error FLW 927 "partition_floorplan: no port matches $pattern"
        }
    }
}

# PIN_SPANS holds triples of pattern, start and end in microns along the side,
# for buses that must stand opposite a channel of the top
set span_of {}
if {[info exists ::env(PIN_SPANS)]} {
    foreach {pattern start end} $::env(PIN_SPANS) {
        set found 0
        foreach port [$block getBTerms] {
            if {[string match $pattern [$port getName]]} {
                dict set span_of [$port getName] "$start-$end"
                incr found
            }
        }
        if {!$found} {
            utl::error FLW 930 "partition_floorplan: no port matches span pattern $pattern"
        }
    }
}

set ports_of_side {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {![dict exists $side_of $name]} {
        utl::error FLW 928 "partition_floorplan: port $name has no side"
    }
    set range "*"
    if {[dict exists $span_of $name]} {
        set range [dict get $span_of $name]
    }
    dict lappend ports_of_side "[dict get $side_of $name]:$range" $name
}

dict for {region names} $ports_of_side {
    set_io_pin_constraint -pin_names $names -region $region
    utl::info FLW 929 "partition_floorplan: [llength $names] pins on $region"
}

# The clock pin sits at the middle of its side, nearest on average to every sink
if {![dict exists $side_of clk]} {
    utl::error FLW 928 "partition_floorplan: port clk has no side"
}
set clock_side [dict get $side_of clk]
if {$clock_side in {top bottom}} {
    set middle [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2}]
} else {
    set middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2}]
}
set_io_pin_constraint -pin_names clk -region $clock_side:[expr {$middle - 2}]-[expr {$middle + 2}]
