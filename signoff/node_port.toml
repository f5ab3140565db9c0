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
