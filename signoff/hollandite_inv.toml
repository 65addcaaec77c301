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

# Memories: the kit's fakeregfile models have other ports and fakeram7_64x256 ships none
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; scan_out is tied low in the RTL"

[power]
workload = "test=workload"
