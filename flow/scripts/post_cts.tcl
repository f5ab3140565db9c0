# ==============================================================================
# post_cts.tcl
# Budgets on the built tree, then timing repair
# ==============================================================================

# Port budgets name a register at the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
