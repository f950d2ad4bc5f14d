include = "signoff/bomarea_exu.limits.toml"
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
