# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ==============================================================================

# SCAN_CHAINS holds pairs of chain index and clock, for example
# "0 core_clk 1 core_clk". Chain k runs from port scan_in[k] to port
# scan_out[k] through scan flops of that clock only. The flops of a clock are
# cut into one vertical stripe per chain, and each stripe is walked down its
# west half and back up its east half, so both ends lie at the top edge.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {10 * $row_height}]

# A chain must not end on a synchronizer's first stage
set no_chain_end [expr {[info exists ::env(SCAN_NO_CHAIN_END)] ? $::env(SCAN_NO_CHAIN_END) : "*stage1*"}]

proc scan_port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 911 "scan_stitch: port $name is missing"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over bands of rows, west to east in even bands
proc serpentine {flops band_height descending} {
    set keyed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order [expr {$descending ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer $order -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}

if {![info exists ::env(SCAN_CHAINS)] || [llength $::env(SCAN_CHAINS)] % 2} {
    utl::error FLW 914 "scan_stitch: SCAN_CHAINS must list chain index and clock pairs"
}
set chains_of_clock {}
foreach {index clock} $::env(SCAN_CHAINS) {
    dict lappend chains_of_clock $clock $index
}

set flops_of_clock {}
dict for {clock indices} $chains_of_clock {
    foreach register [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $register]
        set name [$inst getName]
        if {[dict exists $scan_flops $name]} {
            dict lappend flops_of_clock $clock $inst
            dict unset scan_flops $name
        }
    }
}
if {[dict size $scan_flops]} {
    utl::error FLW 912 "scan_stitch: [dict size $scan_flops] scan flops on no chain's clock, such as [lindex [dict keys $scan_flops] 0]"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set chains {}
dict for {clock indices} $chains_of_clock {
    # Chains in the order of their scan_in pins along the edge
    set ports {}
    foreach index $indices {
        set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        lappend ports [list [$box xMin] $index]
    }
    set indices [lmap item [lsort -integer -index 0 $ports] {lindex $item 1}]

    set by_x {}
    foreach inst [dict get $flops_of_clock $clock] {
        lappend by_x [list [lindex [inst_center $inst] 0] $inst]
    }
    set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]

    set count [llength $indices]
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set stripe [lrange $by_x $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat \
            [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
            [serpentine [lrange $stripe $half end] $band_height 0]]

        # Move a synchronizer's first stage off the end of the chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [string match $no_chain_end [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$end - 1}]] \
                [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        }
        dict set chains [lindex $indices $k] $order
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

dict for {index order} $chains {
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL: drop the tie and drive it from the
    # last flop through a buffer, which keeps the port load off that flop
    set out_net [scan_port_net $block "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $driver }
            }
        }
    }
    set last [lindex $order end]
    regexp {_(L|R|SL)$} [[$last getMaster] getName] -> vt
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [inst_center $last] x y
    $buffer setLocation $x [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED

    utl::info FLW 913 "scan_stitch: chain $index has [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]"
}

global_connect
