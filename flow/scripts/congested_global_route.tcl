# ==============================================================================
# congested_global_route.tcl
# Let every global route call finish with overflow
# ==============================================================================

# GLOBAL_ROUTE_ARGS reaches only the flow's first global route. The
# incremental routes after repair and power recovery stop on any overflow
# (GRT-0116), so each call here gets -allow_congestion, and the detailed
# router is left to clear what remains.
if {[info commands ::global_route_strict] eq ""} {
    rename ::global_route ::global_route_strict
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::global_route_strict {*}$args]
    }
}
