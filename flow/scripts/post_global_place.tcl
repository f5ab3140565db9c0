# ==============================================================================
# post_global_place.tcl
# Hook after global placement: scan chains, then port buffers at their pins
# ==============================================================================

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/port_buffers.tcl
