# ============================================================================
# ring_stop.toml
# Sign-off configuration of the ring stop partition
# ============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

# The layout: "base" for the flow's own, "eco" for the timing ECO's
[vars]
layout = "base"

[files]
synth = "build/flow/results/asap7/ring_stop/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ring_stop/$layout/6_final.odb"
gds   = "build/flow/results/asap7/ring_stop/$layout/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The node port's macros, for the bench around the ring stop
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop.sdc"]

# The poison flag in class bit 1 equals flit bit 0, which the transfer buffer
# stores with the flit, so the receive path keeps class bit 0 alone
[[allow]]
what   = "unread_input"
names  = ["recv_class[1]"]
reason = "class bit 1 is the poison flag and equals flit bit 0, which the transfer buffer already stores"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition, from the top's floorplan and data flow
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "ring_in_*"
input_ns = [0.0, 0.65]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "ring_out_*"
output_ns = [0.0, 0.65]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "recv_*"
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "extract_*"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_req_out*"
output_ns = [0.0, 0.8]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_retry_out*"
output_ns = [0.0, 0.8]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_req_in*"
input_ns = [0.0, 0.35]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_retry_in*"
input_ns = [0.0, 0.35]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Every arbiter holds its grants until 40 ps after the mean arrival, which
# the grant inputs of every level count on
[[timing.port]]
name     = "arb_gnt_out*"
output_ns = [-0.04, 0.35]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_gnt_in*"
input_ns = [0.04, 0.8]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "credit_out*"
output_ns = [0.0, 0.75]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "credit_in*"
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 0.4]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "stat_*"
output_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.3]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 0.3]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.5]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "*"
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5
