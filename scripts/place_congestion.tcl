# ============================================================================
# place_congestion.tcl
# Global route of a placed level for congestion
# ============================================================================

# Run inside the flow's environment on 3_place.odb, ahead of the clock tree,
# so that a floorplan can be judged before the long stages. Three congestion
# iterations are enough to see where the overflow sits.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
pin_access

set status [catch {
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_place.rpt \
        -allow_congestion -congestion_iterations 3 -verbose
} message]
puts "global_route status $status $message"
orfs_write_db $::env(RESULTS_DIR)/3_place_grt.odb

# Timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
