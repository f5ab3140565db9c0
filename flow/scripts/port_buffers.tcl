# ==============================================================================
# port_buffers.tcl
# Port buffers moved to their pins after global placement
# ==============================================================================

# The flow buffers every port ahead of global placement, and the placer then
# draws each buffer towards its loads. The node port's agent_in_valid buffer
# stood 134 um west of its pin, so the port's driver met 36 fF of wire: 0.19
# ns at the slow corner, the worst setup path and 140 slew misses of run R09.
# Each port buffer now stands at its pin, so the port meets a short wire and
# the buffer drives the run inward, which the design repair that follows can
# size and split. An input that meets no buffer (a scan-in stitched straight
# to a flop) gets one at the pin. Sourced after scan_stitch.tcl, so the scan
# ports have their loads. Ports that match PORT_BUFFER_SKIP (the clocks) are
# left to the clock tree.
#
# PORT_BUFFER_REACH (um) lets a buffer stand up to that far from its pin, on
# the way to where the placer put it; 0 puts it at the pin. In run R10 the
# node port's 1,964 buffers, an average of 29.5 um from their pins, all went
# to the rows under the north-edge pins, and detailed routing began with 20%
# more violations than in R09 (43,156 against 36,003). Within 10 um a port
# meets at most about 2 fF of wire.
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set skip      [expr {[info exists ::env(PORT_BUFFER_SKIP)] ? $::env(PORT_BUFFER_SKIP) : "clk *_clk *clk"}]
set port_buffer_cell [expr {[info exists ::env(PORT_BUFFER_CELL)] ? $::env(PORT_BUFFER_CELL) : "BUFx2_ASAP7_75t_R"}]
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set reach [expr {[info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) * $dbu : 0}]
if {$port_buffer_master eq "NULL"} {
    utl::error FLW 923 "port_buffers: no cell $port_buffer_cell"
}

proc port_buffer_target {core pin_box width height} {
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
    return [list $x $y]
}

set moved 0
set inserted 0
set left 0
set distance 0.0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        utl::error FLW 921 "port_buffers: port $name has no pin"
    }
    set pin_box [[lindex $bpins 0] getBBox]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue

    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} {
        lassign [port_buffer_target $core $pin_box [$master getWidth] [$master getHeight]] x y
        lassign [$inst getLocation] x0 y0
        set span [expr {abs($x0 - $x) + abs($y0 - $y)}]
        if {$span <= $reach} continue
        if {$reach > 0} {
            set x [expr {round($x + ($x0 - $x) * $reach / double($span))}]
            set y [expr {round($y + ($y0 - $y) * $reach / double($span))}]
        }
        set distance [expr {$distance + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    } elseif {[$bterm getIoType] eq "INPUT"} {
        # Built in the database: the resizer's insert_buffer stops on the
        # placement parasitics that global placement leaves (EST-0104)
        set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$inserted]
        set inner  [odb::dbNet_create $block port_buffer_net_$inserted]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        foreach {pin supply} {VDD VDD VSS VSS} {
            [$buffer findITerm $pin] connect [$block findNet $supply]
        }
        lassign [port_buffer_target $core $pin_box [$port_buffer_master getWidth] [$port_buffer_master getHeight]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr inserted
    } else {
        incr left
    }
}
utl::info FLW 922 [format "port_buffers: %d port buffers moved to within %.1f um of their pins (%.0f um in all), %d inserted at inputs, %d outputs driven without a buffer" \
    $moved [expr {$reach / double($dbu)}] $distance $inserted $left]
