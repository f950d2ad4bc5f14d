include = ["signoff/bomarea_exu.limits.toml", "signoff/bomarea_exu.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bomarea_exu/1_synth.v"
odb = "build/bomarea_exu/final.odb"
gds = "build/bomarea_exu/final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[coverage.exclude]]
module = "exu_load_table"
text = ["assign second = half ? half_second"]
reason = "half stays 0 at LANES = 2, where a beat is written in one cycle, so the half-way choice is only made at LANES = 1"

[[mode]]
name = "func"
sdc = ["flow/sdc/bomarea_exu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/bomarea_exu.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "exu_lanepair"
lef = "build/exu_lanepair/abstract/exu_lanepair.lef"
gds = "build/exu_lanepair/final.gds"
lib = { slow = "build/exu_lanepair/abstract/exu_lanepair_slow.lib", fast = "build/exu_lanepair/abstract/exu_lanepair_fast.lib", typical = "build/exu_lanepair/abstract/exu_lanepair_typical.lib" }

[[macro]]
name = "exu_check"
lef = "build/exu_check/abstract/exu_check.lef"
gds = "build/exu_check/final.gds"
lib = { slow = "build/exu_check/abstract/exu_check_slow.lib", fast = "build/exu_check/abstract/exu_check_fast.lib", typical = "build/exu_check/abstract/exu_check_typical.lib" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The ready signals take the budget of their link. The scan chain ends carry
# nothing in the functional mode, where they keep a tenth of a period, and shift at 100 MHz with half a period each
# way. In shift mode every functional port keeps its functional budget.
[[timing.port]]
name = ["issue_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ldret_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["issue_*"]
modes = ["shift"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["ldret_*"]
modes = ["shift"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_*"]
modes = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["sb_*"]
modes = ["shift"]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["fault_*"]
modes = ["shift"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"
