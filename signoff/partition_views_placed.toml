# ============================================================================
# partition_views_placed.toml
# Hardened partitions with their built views
# ============================================================================

[[macro]]
name = "ring_stop"
lef  = "build/flow/results/asap7/ring_stop/base/ring_stop.lef"
gds  = "build/flow/results/asap7/ring_stop/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/ring_stop/base/ring_stop_slow.lib", fast = "build/flow/results/asap7/ring_stop/base/ring_stop_fast.lib", typical = "build/flow/results/asap7/ring_stop/base/ring_stop_typ.lib" }

[[macro]]
name = "node_port"
lef  = "build/flow/results/asap7/node_port/base/node_port.lef"
gds  = "build/flow/results/asap7/node_port/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/node_port/base/node_port_slow.lib", fast = "build/flow/results/asap7/node_port/base/node_port_fast.lib", typical = "build/flow/results/asap7/node_port/base/node_port_typ.lib" }
