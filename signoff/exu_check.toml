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
output_ns = [-0.06, 0.3]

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

# UNREAD INPUTS AND SCAN
[[allow]]
what = "unread_input"
names = ["op_net[2]", "op_net[3]", "op_net[4]", "op_net[5]", "op_net[6]", "op_net[7]", "op_net[8]", "op_net[9]", "op_net[10]", "op_net[11]", "op_net[12]", "op_net[13]", "op_net[14]", "op_net[15]", "op_net[16]", "op_net[17]", "op_net[18]", "op_net[19]", "res_valid[1]", "res_valid[2]", "res_valid[3]", "res_pass[1]", "res_pass[2]", "res_pass[3]", "res_slot[3]", "res_slot[4]", "res_slot[5]", "res_slot[6]", "res_slot[7]", "res_slot[8]", "res_slot[9]", "res_slot[10]", "res_slot[11]", "res_set[2]", "res_set[3]", "res_set[4]", "res_set[5]", "res_set[6]", "res_set[7]", "res_retry[1]", "res_retry[2]", "res_retry[3]"]
reason = "the lane pairs run the same command, so pair 0 alone carries the rotation and the result fields; the shuffle bits of op_net are zero in the base revision"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
