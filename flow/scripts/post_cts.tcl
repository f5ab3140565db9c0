# ==============================================================================
# post_cts.tcl
# Register file clocks, budgets on the built tree, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# The stage's own SDC has ideal clocks. Balancing reads only clock arrivals.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gated groups, register file and partition clock pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/leaf_reach.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
if {[info exists ::env(CLOCK_LEAF_FEED_LATE)]} {
    source $::env(FLOW_DIR)/scripts/leaf_feed.tcl
    detailed_placement
    estimate_parasitics -placement
}

if {[info exists ::env(PARTITION_LATENCY)]} {
    source $::env(FLOW_DIR)/scripts/partition_clock.tcl
} else {
    source $::env(FLOW_DIR)/scripts/macro_clock.tcl
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Budgets on the balanced tree
# ------------------------------------------------------------------------------

# Port budgets name the register nearest the mean clock arrival, which is
# known only once the tree is built and balanced. Read before balancing, they
# named a register chosen before the balancing delays moved it; hold repair
# then put six buffers on each ring input of the ring stop, which missed
# setup by 92 ps, although at sign-off its R0 registers were clocked 61 ps
# ahead of the mean (runs/r07). A reference pin can't be replaced, so the SDC
# is read once, here, after the stage's own port delays are taken off.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

puts "post_cts: clock tree before repair"
source $::env(FLOW_DIR)/scripts/clock_report.tcl

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

if {[info exists ::env(SCAN_ORDER_BY_LEAF)] && $::env(SCAN_ORDER_BY_LEAF)} {
    source $::env(FLOW_DIR)/scripts/scan_order.tcl
    detailed_placement
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slews and loads first, inside the margins, then setup and hold.
repair_design_helper

# Every scan flop's SI pin is timed for hold at 1 GHz here, which takes
# about one buffer a flop, more than the stock 20% allowance in the node port
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
