include = "signoff/exu_lanepair.limits.toml"
design = "designs/exu_lanepair.json"

[files]
synth = "build/exu_lanepair/1_synth.v"
odb = "build/exu_lanepair/final.odb"
gds = "build/exu_lanepair/final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/exu_lanepair.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/exu_lanepair.sdc"]

# PORT BUDGETS
# The partition's budgets, derived in the floorplan document from the
# pipeline: registers on both sides of every top and check-bus port, and the
# release decision, which arrives from the check partition without a register.
[[timing.port]]
name = ["rel_*"]
modes = ["func", "shift"]
input_ns = [0.06, 0.88]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rot_valid", "rot_slot"]
reason = "the rotated operands arrive in the cycle that the frame fixes, so only the lane pair's assertion reads their valid flag and slot"

[[allow]]
what = "unread_input"
names = ["ex_inject_lane", "rw_inject_lane", "lw_inject_lane"]
reason = "at LANES = 1 a lane pair holds one lane, so an error injection needs no lane select and the RTL ignores it"
