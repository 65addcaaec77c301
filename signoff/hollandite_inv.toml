include = "signoff/hollandite_inv.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/hollandite_inv.synth.v"
odb = "build/flow/final/hollandite_inv.odb"
gds = "build/flow/final/hollandite_inv.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
