# ============================================================================
# partition_views_none.toml
# Hardened partitions before their views exist
# ============================================================================

[[macro]]
name = "ring_stop"

[[macro]]
name = "node_port"
