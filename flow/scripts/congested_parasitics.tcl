# ==============================================================================
# congested_parasitics.tcl
# Placement parasitics after a route with overflow
# ==============================================================================

# Parasitics from a route that kept overflow are refused (EST-0005), so the
# flow's estimates fall back to placement parasitics then
if {[info commands ::estimate_parasitics_checked] eq ""} {
    rename ::estimate_parasitics ::estimate_parasitics_checked
    proc ::estimate_parasitics {args} {
        if {"-global_routing" in $args && ![grt::have_routes]} {
            puts "congested_parasitics: placement parasitics in place of global-route ones"
            set args [lmap arg $args {expr {$arg eq "-global_routing" ? "-placement" : $arg}}]
        }
        uplevel 1 [list ::estimate_parasitics_checked {*}$args]
    }
}
