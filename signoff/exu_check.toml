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
