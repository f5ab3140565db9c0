# ============================================================================
# node_port.toml
# Sign-off configuration of the node port partition
# ============================================================================

include = "signoff/node_port.limits.toml"
design  = "designs/node_port.json"

[files]
synth = "build/flow/results/asap7/node_port/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/node_port/base/6_final.odb"
gds   = "build/flow/results/asap7/node_port/base/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Inputs that the node port does not read, each by the interface description
[[allow]]
what   = "unread_input"
names  = ["agent_in_flit[6]", "agent_in_flit[7]", "agent_in_flit[8]", "agent_in_flit[9]",
          "agent_in_flit[10]", "agent_in_flit[11]", "agent_in_flit[12]", "agent_in_flit[13]"]
reason = "header bits 13:6 of an agent flit are ignored and written from the destination table"

[[allow]]
what   = "unread_input"
names  = ["cfg_y[0]", "cfg_y[1]", "cfg_y[2]"]
reason = "the node port chooses the ring by comparing the destination x with NODE.x alone; NODE.y is compared in the stops"

[[allow]]
what   = "unread_input"
names  = ["recv_class[1]"]
reason = "class bit 1 is the poison flag and equals flit bit 0, which the receive registers already store"

[[mode]]
name = "func"
sdc  = ["constraints/node_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/node_port.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"

# ----------------------------------------------------------------------------
# Port budgets of the partition, from the top's floorplan and data flow
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "agent_in_valid"
input_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_in_class"
input_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_in_flit*"
input_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_in_ready*"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_out_valid"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_out_class"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_out_error"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_out_flit*"
output_ns = [0.0, 0.6]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "agent_out_ready*"
input_ns = [0.0, 0.6]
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

[[timing.port]]
name     = "arb_gnt_out*"
output_ns = [-0.04, 0.35]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# Every arbiter holds its grants until 40 ps after the mean arrival, which
# the grant inputs of every level count on
[[timing.port]]
name     = "arb_gnt_in[2]"
input_ns = [0.04, 0.8]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name     = "arb_gnt_in[3]"
input_ns = [0.04, 0.8]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

# An X stop's grant answers this partition's own request register through the
# top's wires and the arbiter, so it changes no sooner than 50 ps after the
# mean arrival
[[timing.port]]
name     = "arb_gnt_in*"
input_ns = [0.05, 0.8]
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
