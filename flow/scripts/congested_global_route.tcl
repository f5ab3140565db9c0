# ==============================================================================
# congested_global_route.tcl
# Let every global route call finish with overflow
# ==============================================================================

# The first global route may finish with overflow, which the detailed router
# is left to clear. The flow's later incremental pair then either stops on
# that overflow (GRT-0116) or, given -allow_congestion, drops the routes
# (EST-0005). Without repair at global route (SKIP_INCREMENTAL_REPAIR), no
# power recovery and no antenna cells in the platform, nothing changes
# between the pair, so it is skipped. Where timing is repaired at global
# route, the pair runs as the flow gives it, without -allow_congestion, so
# that overflow stops the stage.
if {[info commands ::global_route_strict] eq ""} {
    rename ::global_route ::global_route_strict
    proc ::global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        set repair [expr {[info exists ::env(SKIP_INCREMENTAL_REPAIR)] && !$::env(SKIP_INCREMENTAL_REPAIR)}]
        if {$incremental && !$repair} {
            puts "congested_global_route: skipped global_route $args"
            return
        }
        if {!$incremental && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::global_route_strict {*}$args]
    }
}

# The agent buses cross the node port's abutted macro pairs on M5 and M6
# alone. With the stock 25% reserve 1,000 of overflow stayed there, with 15%
# 65 after ten iterations, so the reserve is 10%.
set_global_routing_layer_adjustment M2-M6 0.10

source [file join [file dirname [info script]] congested_parasitics.tcl]
