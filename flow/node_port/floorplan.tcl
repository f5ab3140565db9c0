# ==============================================================================
# floorplan.tcl
# Node port macros: the shared pair layout, inject pairs shifted west
# ==============================================================================

source $::env(FLOW_DIR)/scripts/partition_floorplan.tcl

# The inject register files' read data runs west to the send logic. With all
# eight macros in one block at the east end, their 256 read data nets crossed
# the first inject macro and the rows west of it, where the global route
# overflowed. The inject pairs move MACRO_INJECT_SHIFT um west, which leaves
# a channel between them and the eject pairs.
set shift [expr {round($::env(MACRO_INJECT_SHIFT) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_inject_store.* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $shift}] $y
    $inst setPlacementStatus FIRM
    if {[[$inst getBBox] xMin] < [$core xMin]} {
        utl::error FLW 926 "floorplan: [$inst getName] shifted out of the core"
    }
    utl::info FLW 927 "floorplan: [$inst getName] at ([microns [[$inst getBBox] xMin]], [microns [[$inst getBBox] yMin]])"
}
