include = "signoff/dpc_mast.limits.toml"
design = "designs/dpc_mast.json"

[files]
synth = "build/dpc_mast/1_synth.v"
odb = "build/dpc_mast/final.odb"
gds = "build/dpc_mast/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpc_mast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_mast.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
