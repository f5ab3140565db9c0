# ==============================================================================
# post_cts.tcl
# Register file clocks, budgets on the built tree, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Budgets on the built tree
# ------------------------------------------------------------------------------

# Port budgets name a register at the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated groups, register file and partition clock pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

if {[info exists ::env(PARTITION_LATENCY)]} {
    source $::env(FLOW_DIR)/scripts/partition_clock.tcl
} else {
    source $::env(FLOW_DIR)/scripts/macro_clock.tcl
}
global_connect
detailed_placement
estimate_parasitics -placement

puts "post_cts: clock tree before repair"
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every scan flop's SI pin is timed for hold at 1 GHz here, which takes
# about one buffer a flop, more than the stock 20% allowance in the node port
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
