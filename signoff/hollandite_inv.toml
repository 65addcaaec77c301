include = ["signoff/hollandite_inv.limits.toml", "signoff/hollandite_inv_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/hollandite_inv.synth.v"
odb = "build/flow/final/hollandite_inv.odb"
gds = "build/flow/final/hollandite_inv.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; scan_out is tied low in the RTL"
