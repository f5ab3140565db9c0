# ============================================================================
# torus_interface.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/torus_interface.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow_top/results/asap7/torus_interface/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/torus_interface/base/6_final.odb"
gds   = "build/flow_top/results/asap7/torus_interface/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened partitions and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "ring_stop"
lef  = "build/flow/results/asap7/ring_stop/base/ring_stop.lef"
gds  = "build/flow/results/asap7/ring_stop/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/ring_stop/base/ring_stop_slow.lib", fast = "build/flow/results/asap7/ring_stop/base/ring_stop_fast.lib" }

[[macro]]
name = "node_port"
lef  = "build/flow/results/asap7/node_port/base/node_port.lef"
gds  = "build/flow/results/asap7/node_port/base/6_final.gds"
lib  = { slow = "build/flow/results/asap7/node_port/base/node_port_slow.lib", fast = "build/flow/results/asap7/node_port/base/node_port_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/torus_interface.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/torus_interface.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync"
