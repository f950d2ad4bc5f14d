include = "signoff/exu_check.limits.toml"
design = "designs/exu_check.json"

[files]
synth = "build/exu_check/1_synth.v"
odb = "build/exu_check/final.odb"
gds = "build/exu_check/final.gds"

# The lane pairs around the partition in the top's bench use the bank macro.
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/exu_check.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/exu_check.sdc"]

# PORT BUDGETS
# The partition's budgets, derived in the floorplan document from the
# pipeline: registers on both sides of the lane-pair buses, and the release
# decision, which leaves without a register for the lane pairs and the top.
[[timing.port]]
name = ["rel_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
