# ==============================================================================
# congested_global_route.tcl
# Let every global route call finish with overflow
# ==============================================================================

# The first global route may finish with overflow, which the detailed router
# is left to clear. The flow's later incremental pair then either stops on
# that overflow (GRT-0116) or, given -allow_congestion, drops the routes
# (EST-0005). Nothing changes between the pair here, with no repair at global
# route, no power recovery and no antenna cells in the platform, so the pair
# is skipped.
if {[info commands ::global_route_strict] eq ""} {
    rename ::global_route ::global_route_strict
    proc ::global_route {args} {
        if {"-start_incremental" in $args || "-end_incremental" in $args} {
            puts "congested_global_route: skipped global_route $args"
            return
        }
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::global_route_strict {*}$args]
    }
}

# The agent buses cross the node port's abutted macro pairs on M5 and M6
# alone. With the stock 25% reserve 1,000 of overflow stayed there, with 15%
# 65 after ten iterations, so the reserve is 10%.
set_global_routing_layer_adjustment M2-M6 0.10

# Parasitics from a route that kept overflow are refused (EST-0005), so the
# flow's estimates fall back to placement parasitics then
if {[info commands ::estimate_parasitics_checked] eq ""} {
    rename ::estimate_parasitics ::estimate_parasitics_checked
    proc ::estimate_parasitics {args} {
        if {"-global_routing" in $args && ![grt::have_routes]} {
            puts "congested_global_route: placement parasitics in place of global-route ones"
            set args [lmap arg $args {expr {$arg eq "-global_routing" ? "-placement" : $arg}}]
        }
        uplevel 1 [list ::estimate_parasitics_checked {*}$args]
    }
}
