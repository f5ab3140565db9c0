# ============================================================================
# check_partition.tcl
# Floorplan and scan targets on a placed partition
# ============================================================================

# Run by openroad inside the flow's environment, so the partition's config.mk
# settings are in ::env. CHECK_ODB names the placed database and
# CHECK_FLOORPLAN_ODB the floorplan database before scan swap.

set failures 0

proc report {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-36s %s" $item $detail]
    } else {
        puts [format "FAIL  %-36s %s" $item $detail]
        incr failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report 0 "setting $name" "not set"
        return ""
    }
    return $::env($name)
}

foreach name {CHECK_ODB CHECK_FLOORPLAN_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL  $name is not set or not readable"
        puts "CHECK PARTITION FAIL"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core on the floorplan database, as the outline
# was sized
set utilization_target    53.0
set utilization_tolerance 2.0

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan getChip] getBlock]
set core [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "starting utilization" \
    [format "%.1f%%, target %.0f%% +/- %.0f" $utilization $utilization_target $utilization_tolerance]
odb::dbDatabase_destroy $floorplan

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Checking [$block getName] in $::env(CHECK_ODB)"

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Upright in mirrored pairs: MY on the west, R0 on the east, pin edges facing
# a logic strip of MACRO_STRIP_WIDTH
set strip [setting MACRO_STRIP_WIDTH]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report [expr {[llength $macros] > 0 && [llength $macros] % 2 == 0}] "macros in pairs" "[llength $macros] macros"

set unpaired {}
foreach inst $macros {
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    report [expr {$status in {FIRM LOCKED COVER}}] "macro [$inst getName] fixed" $status
    if {$orient eq "MY"} {
        set box [$inst getBBox]
        set partner ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] &&
                abs([um [expr {[$other_box xMin] - [$box xMax]}]] - $strip) < 0.01} {
                set partner [$other getName]
            }
        }
        if {$partner eq ""} { lappend unpaired [$inst getName] }
    } elseif {$orient ne "R0"} {
        lappend unpaired "[$inst getName] $orient"
    }
}
report [expr {![llength $unpaired]}] "pairs MY and R0 face a $strip um strip" \
    "[llength $unpaired] unpaired [lrange $unpaired 0 1]"

# No standard cell in a macro's halo
set halo [setting MACRO_PLACE_HALO]
if {$halo ne ""} {
    set units [$block getDbUnitsPerMicron]
    set dx [expr {round([lindex $halo 0] * $units)}]
    set dy [expr {round([lindex $halo 1] * $units)}]
    set intruders 0
    foreach macro $macros {
        set box [$macro getBBox]
        set x1 [expr {[$box xMin] - $dx}]
        set y1 [expr {[$box yMin] - $dy}]
        set x2 [expr {[$box xMax] + $dx}]
        set y2 [expr {[$box yMax] + $dy}]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
                incr intruders
            }
        }
    }
    report [expr {$intruders == 0}] "no cell in macro halos" "halo $halo um, $intruders cells"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { return unplaced }
    set box [[lindex $bpins 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set sided 0
foreach {edge variable} {west PINS_WEST east PINS_EAST north PINS_NORTH south PINS_SOUTH} {
    if {![info exists ::env($variable)]} continue
    foreach pattern $::env($variable) {
        set count 0
        set wrong {}
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr count
            set found [edge_of $bterm]
            if {$found ne $edge} { lappend wrong "[$bterm getName] $found" }
        }
        incr sided $count
        report [expr {$count > 0 && ![llength $wrong]}] "pins $pattern on $edge" \
            "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 1]"
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
report [expr {$sided == $signal_ports}] "every signal pin has a side" "$sided of $signal_ports"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [setting MAX_ROUTING_LAYER]
report [expr {$top_layer eq "M6"}] "partition routes up to M6" "MAX_ROUTING_LAYER $top_layer"

set tech [[ord::get_db] getTech]
set limit [[$tech findLayer M6] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
            } elseif {[$layer getRoutingLevel] > $limit} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report [expr {![llength $high_pins]}] "signal pins on M6 or below" "[llength $high_pins] above"
report [expr {$supply_layers eq {M6}}] "supply pins on M6" $supply_layers

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# SCAN_CHAINS holds pairs of chain index and clock
set chains [expr {[llength [setting SCAN_CHAINS]] / 2}]
set stitched 0
for {set k 0} {$k < $chains} {incr k} {
    set in  [$block findBTerm "scan_in\[$k\]"]
    set out [$block findBTerm "scan_out\[$k\]"]
    if {$in eq "NULL" || $out eq "NULL"} continue
    set in_loads  [llength [[$in getNet] getITerms]]
    set out_net   [$out getNet]
    set driven 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {$in_loads > 0 && $driven} { incr stitched }
}
report [expr {$stitched == $chains && $chains > 0}] "scan chains stitched" "$stitched of $chains"

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain
    }
}
report [expr {$plain == 0 && $scan > 0}] "every flop is a scan flop" "$scan scan, $plain plain"

if {$failures} {
    puts "CHECK PARTITION FAIL: $failures items"
    exit 1
}
puts "CHECK PARTITION PASS"
