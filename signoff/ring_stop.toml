# ============================================================================
# ring_stop.toml
# Sign-off configuration of the ring stop partition
# ============================================================================

include = "signoff/ring_stop.limits.toml"
design  = "designs/ring_stop.json"

[files]
synth = "build/flow/results/asap7/ring_stop/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ring_stop/base/6_final.odb"
gds   = "build/flow/results/asap7/ring_stop/base/6_final.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/ring_stop.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ring_stop.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and chained after global placement"
