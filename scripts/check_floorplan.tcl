# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed top database
# ============================================================================

# Run by openroad inside the flow's environment, so the settings of the
# top's config.mk are in ::env. CHECK_ODB names the database.

set failures 0

proc report {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-34s %s" $item $detail]
    } else {
        puts [format "FAIL  %-34s %s" $item $detail]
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

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    puts "FAIL  database                           CHECK_ODB is not set or not readable"
    exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts "Checking [$block getName] in $::env(CHECK_ODB)"

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
report [expr {abs($aspect - 1.6) <= 0.1}] "die aspect 1.6 +/- 0.1, long E-W" \
    [format "%.3f x %.3f um, %.3f" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Instance, master, orientation and band
set partitions {
    u_stop_xp   ring_stop R0   middle west
    u_stop_xm   ring_stop MY   middle east
    u_stop_yp   ring_stop MX   north  west
    u_stop_ym   ring_stop R180 north  east
    u_node_port node_port R0   south  west
}

set boxes {}
foreach {name master orient band side} $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        report 0 "partition $name" "missing"
        continue
    }
    dict set boxes $name [$inst getBBox]
    set found [[$inst getMaster] getName]
    report [expr {$found eq $master && [[$inst getMaster] isBlock]}] "partition $name master" $found
    report [expr {[$inst getOrient] eq $orient}] "partition $name orientation" \
        "[$inst getOrient], planned $orient"
    set status [$inst getPlacementStatus]
    report [expr {$status in {FIRM LOCKED COVER}}] "partition $name fixed" $status
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    report $inside "partition $name inside core" \
        [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {name} {
    global boxes
    return [dict get $boxes $name]
}

if {[dict size $boxes] == 5} {
    # Bands, south to north
    set south  [box_of u_node_port]
    set middle [list [box_of u_stop_xp] [box_of u_stop_xm]]
    set north  [list [box_of u_stop_yp] [box_of u_stop_ym]]
    set ordered [expr {[$south yMax] <= [[lindex $middle 0] yMin] &&
                       [[lindex $middle 0] yMax] <= [[lindex $north 0] yMin] &&
                       [[lindex $middle 0] yMin] == [[lindex $middle 1] yMin] &&
                       [[lindex $north 0] yMin] == [[lindex $north 1] yMin]}]
    report $ordered "bands south, middle, north" "node port, X stops, Y stops"

    set west_ok [expr {[[box_of u_stop_xp] xMax] < [[box_of u_stop_xm] xMin] &&
                       [[box_of u_stop_yp] xMax] < [[box_of u_stop_ym] xMin]}]
    report $west_ok "plus stops west, minus stops east" ""

    # Channels between the bands
    set lower [um [expr {[[lindex $middle 0] yMin] - [$south yMax]}]]
    set upper [um [expr {[[lindex $north 0] yMin] - [[lindex $middle 0] yMax]}]]
    report [expr {$lower <= 12.0 && $lower > 0}] "channel south-middle <= 12 um" [format "%.3f um" $lower]
    report [expr {$upper <= 12.0 && $upper > 0}] "channel middle-north <= 12 um" [format "%.3f um" $upper]

    # Strips at both ends of the north band
    set west_strip [um [expr {[[box_of u_stop_yp] xMin] - [$die xMin]}]]
    set east_strip [um [expr {[$die xMax] - [[box_of u_stop_ym] xMax]}]]
    report [expr {$west_strip >= 8.0 && $west_strip <= 12.0}] "west strip about 10 um" [format "%.3f um" $west_strip]
    report [expr {$east_strip >= 8.0 && $east_strip <= 12.0}] "east strip about 10 um" [format "%.3f um" $east_strip]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell or row inside a partition's halo
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x ne "" && $halo_y ne ""} {
    set units [$block getDbUnitsPerMicron]
    set dx [expr {round($halo_x * $units)}]
    set dy [expr {round($halo_y * $units)}]
    set intruders {}
    set rows_inside 0
    dict for {name box} $boxes {
        set x1 [expr {[$box xMin] - $dx}]
        set y1 [expr {[$box yMin] - $dy}]
        set x2 [expr {[$box xMax] + $dx}]
        set y2 [expr {[$box yMax] + $dy}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
                lappend intruders "[$inst getName] near $name"
            }
        }
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
                incr rows_inside
            }
        }
    }
    report [expr {![llength $intruders]}] "no cell in partition halos" \
        "halo $halo_x x $halo_y um, [llength $intruders] cells [lrange $intruders 0 2]"
    report [expr {$rows_inside == 0}] "no row in partition halos" "$rows_inside rows"
}

# ----------------------------------------------------------------------------
# Pins by interface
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

proc centre_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Interface, name pattern and edge
set interfaces {
    "X+ in"         ring_xp_in_*  west
    "X- out"        ring_xm_out_* west
    "X+ out"        ring_xp_out_* east
    "X- in"         ring_xm_in_*  east
    "Y+ in"         ring_yp_in_*  north
    "Y- out"        ring_ym_out_* north
    "Y+ out"        ring_yp_out_* south
    "Y- in"         ring_ym_in_*  south
    "agent"         agent_*       south
    "APB"           apb_*         south
    "scan"          scan_*        south
}

set pins_of {}
foreach {label pattern edge} $interfaces {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        dict lappend pins_of $label $bterm
        set found [edge_of $bterm]
        if {$found ne $edge} {
            lappend wrong "[$bterm getName] $found"
        }
    }
    report [expr {$count > 0 && ![llength $wrong]}] "pins $label on $edge edge" \
        "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 1]"
}

proc spread {label axis} {
    global pins_of
    set values {}
    foreach bterm [dict get $pins_of $label] {
        lappend values [lindex [centre_of $bterm] $axis]
    }
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values end]]
}

# Agent bus about the centre of the south edge
lassign [spread agent 0] low high
set middle [expr {($low + $high) / 2}]
report [expr {abs($middle - $die_width / 2) <= 0.1 * $die_width}] "agent bus at south centre" \
    [format "x %.1f to %.1f um, centre %.1f of %.1f" $low $high $middle [expr {$die_width / 2}]]

# APB and scan at the west end of the south edge
lassign [spread APB 0] apb_low apb_high
lassign [spread scan 0] scan_low scan_high
set west_end [expr {0.15 * $die_width}]
report [expr {$apb_high <= $west_end && $scan_high <= $west_end}] "APB and scan at west end" \
    [format "x up to %.1f and %.1f um, limit %.1f" $apb_high $scan_high $west_end]

# X- out spread beyond the channel mouth along the west strip
if {[dict exists $boxes u_stop_yp]} {
    lassign [spread "X- out" 1] low high
    set strip_low [um [[box_of u_stop_yp] yMin]]
    report [expr {$high > $strip_low + 27.0}] "X- out spread along west strip" \
        [format "y %.1f to %.1f um, north band from %.1f" $low $high $strip_low]
}

# ----------------------------------------------------------------------------
# Partition pin sides
# ----------------------------------------------------------------------------

# Side of a partition's pins in placed coordinates
proc partition_sides {inst pattern} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list \
            [list west  [expr {$x - [$box xMin]}]] \
            [list east  [expr {[$box xMax] - $x}]] \
            [list south [expr {$y - [$box yMin]}]] \
            [list north [expr {[$box yMax] - $y}]]]
        set nearest [lindex [lsort -integer -index 1 $distances] 0 0]
        if {$nearest ni $sides} { lappend sides $nearest }
    }
    return $sides
}

# Ring pins face their die edge or the centre column, crossbar pins face the
# centre column and control pins the channel above the middle band
set facing {
    u_stop_xp ring_in_* west ring_out_* east extract_* east cfg_* north
    u_stop_xm ring_in_* east ring_out_* west extract_* west cfg_* north
    u_stop_yp ring_in_* west ring_out_* east extract_* east cfg_* south
    u_stop_ym ring_in_* east ring_out_* west extract_* west cfg_* south
}
foreach {name in_pattern in_side out_pattern out_side bar_pattern bar_side control_pattern control_side} $facing {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach {pattern side} [list $in_pattern $in_side $out_pattern $out_side \
                                 $bar_pattern $bar_side $control_pattern $control_side] {
        set sides [partition_sides $inst $pattern]
        report [expr {$sides eq [list $side]}] "$name $pattern side" "$sides, planned $side"
    }
}
set node [$block findInst u_node_port]
if {$node ne "NULL"} {
    set sides [partition_sides $node agent_*]
    report [expr {$sides eq {east}}] "u_node_port agent_* side" "$sides, planned east"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [setting MAX_ROUTING_LAYER]
report [expr {$top_layer eq "M7"}] "top routes up to M7" "MAX_ROUTING_LAYER $top_layer"

# A partition's pins and obstructions stay on M6 and below
set tech [[ord::get_db] getTech]
set top_partition_level [[$tech findLayer M6] getRoutingLevel]
foreach master_name {ring_stop node_port} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        report 0 "$master_name layers" "abstract not loaded"
        continue
    }
    set highest 0
    set supply_layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
                if {[$mterm getSigType] in {POWER GROUND} && [$layer getName] ni $supply_layers} {
                    lappend supply_layers [$layer getName]
                }
            }
        }
    }
    foreach geometry [$master getObstructions] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    report [expr {$highest > 0 && $highest <= $top_partition_level}] "$master_name uses M1 to M6" "highest M$highest"
    report [expr {$supply_layers eq {M6}}] "$master_name supply pins on M6" $supply_layers
}

# Top-level signal wires stay on M7 and below
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
report [expr {$high_wires == 0}] "no signal wire above M7" "$high_wires shapes"

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Starting utilization of a partition as the flow counts it: cells and
# macros over the core area, on the partition's own floorplan database
set utilization_target    53.0
set utilization_tolerance 2.0

proc starting_utilization {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set value [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    odb::dbDatabase_destroy $db
    return $value
}

set partition_results [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}]
foreach name {ring_stop node_port} {
    set path [file join $partition_results $name base 2_1_floorplan.odb]
    if {![file readable $path]} {
        report 0 "$name starting utilization" "no floorplan database at $path"
        continue
    }
    set value [starting_utilization $path]
    report [expr {abs($value - $utilization_target) <= $utilization_tolerance}] \
        "$name starting utilization" \
        [format "%.1f%%, target %.0f%% +/- %.0f" $value $utilization_target $utilization_tolerance]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set chain_count 16
set scan_ports 0
for {set k 0} {$k < $chain_count} {incr k} {
    foreach port [list "scan_in\[$k\]" "scan_out\[$k\]"] {
        if {[$block findBTerm $port] ne "NULL"} { incr scan_ports }
    }
}
report [expr {$scan_ports == 2 * $chain_count}] "scan ports for $chain_count chains" "$scan_ports of [expr {2 * $chain_count}]"
foreach port {scan_en scan_mode} {
    report [expr {[$block findBTerm $port] ne "NULL"}] "port $port" ""
}

# Partition chain ports, by partition
set partition_chains {ring_stop 3 node_port 2}
dict for {master_name count} $partition_chains {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} continue
    set found 0
    for {set j 0} {$j < $count} {incr j} {
        foreach pin [list "scan_in\[$j\]" "scan_out\[$j\]"] {
            if {[$master findMTerm $pin] ne "NULL"} { incr found }
        }
    }
    report [expr {$found == 2 * $count}] "$master_name chain ports" "$found of [expr {2 * $count}]"
}

# Follow each chain from scan_in[k] through scan flops and partitions to
# scan_out[k]. Buffers and inverters that repair added are looked through,
# breadth first, so a functional fanout never takes the chain's place.
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc next_stage {net k} {
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set deeper {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$k\]"} { return [list end {}] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                    return [list flop $inst]
                } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> j]} {
                    return [list partition [list $inst $j]]
                } elseif {[is_repeater $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend deeper [$out getNet] }
                    }
                }
            }
        }
        set frontier $deeper
    }
    return [list open {}]
}

proc trace_chain {block k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops 0
    set partitions {}
    while {$net ne "NULL"} {
        lassign [next_stage $net $k] kind item
        switch $kind {
            end  { return [list ok $flops $partitions] }
            flop {
                incr flops
                if {$flops > 100000} { return [list loop $flops $partitions] }
                set net [[$item findITerm QN] getNet]
            }
            partition {
                lassign $item inst j
                lappend partitions "[$inst getName]/$j"
                set net [[$inst findITerm "scan_out\[$j\]"] getNet]
            }
            default { return [list open $flops $partitions] }
        }
    }
    return [list open $flops $partitions]
}

set stitched 0
for {set k 0} {$k < $chain_count} {incr k} {
    if {[$block findBTerm "scan_in\[$k\]"] eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} continue
    lassign [trace_chain $block $k] state flops partitions
    set ok [expr {$state eq "ok" && ($flops > 0 || [llength $partitions] == 1)}]
    if {$ok} { incr stitched }
    report $ok "scan chain $k" "$state, $flops top flops, through [expr {[llength $partitions] ? $partitions : {no partition}}]"
}
report [expr {$stitched == $chain_count}] "scan chains complete" "$stitched of $chain_count"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "CHECK FLOORPLAN FAIL: $failures items"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
