include = "signoff/exu_lanepair.limits.toml"
design = "designs/exu_lanepair.json"

[files]
synth = "build/exu_lanepair/1_synth.v"
odb = "build/exu_lanepair/final.odb"
gds = "build/exu_lanepair/final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]
