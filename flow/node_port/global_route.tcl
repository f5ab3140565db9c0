# ==============================================================================
# global_route.tcl
# Node port global route reserves
# ==============================================================================

# The shared setting reserves 10% of M2 to M6. At that reserve the global
# router put its guides on the pin rows as if every track were free, and the
# detailed router then fought over them (run R14). M2 and M3, where those
# fights were, keep more in reserve. M4 to M6 stay at 10% for the agent buses
# over the macro pairs. The tree-stage database of run R15 routed with no
# overflow at these reserves (M2 52%, M3 47% used).
source $::env(FLOW_DIR)/scripts/congested_global_route.tcl

set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25

# The tree is built and balanced against M5's resistance (pre_cts.tcl), but
# routed freely it ran 58% of its 34 mm on M2 to M4 and came 10 ps later on
# average than estimated, its register file feeds 38 ps later (run R21), so
# clock nets are routed on M4 to M6, whose resistance is M5's or less.
set_routing_layers -clock M4-M6
