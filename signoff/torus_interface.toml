# ============================================================================
# torus_interface.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/torus_interface.limits.toml", "signoff/partition_views_$views.toml"]
design   = "design.json"
patience = 4

# Partition views: "placed" for the full run, "none" for early checks of the
# top before any partition is placed
[vars]
views = "placed"

[files]
synth = "build/flow_top/results/asap7/torus_interface/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/torus_interface/base/6_final.odb"
gds   = "build/flow_top/results/asap7/torus_interface/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened partitions and memories
# ----------------------------------------------------------------------------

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

# The APB request handshake between apb_clk and core_clk: four phases, each
# flag through two flops
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.request", "u_registers.acknowledge", "u_registers.reset_state"]
reason = "request, acknowledge and the core's reset state are levels, each taken through sync_2ff; a core reset clears neither the request's synchroniser nor the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_apb_slave.request_strobe", "u_apb_slave.request_write"]
reason = "held from before request rises until acknowledge is seen, which a core reset never brings early; the core takes them once, on the synchronised request, and a request still up after a core reset is refused, not taken again"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.response_rdata", "u_registers.response_error"]
reason = "set on the edge that raises acknowledge and held until the synchronised request falls, a core reset clearing neither; the APB side takes them on the synchronised acknowledge"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "a transfer starts on apb_psel alone and the registers are words, so the byte offset is ignored"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the implementation
# ----------------------------------------------------------------------------

# Scan ports in functional mode only carry the chains' idle values
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# In scan shift every port is timed at half the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
