include = "signoff/dpc_top.limits.toml"
design = "designs/dpc_top.json"
patience = 4

[files]
synth = "build/dpc_top/1_synth.v"
odb = "build/dpc_top/final.odb"
gds = "build/dpc_top/final.gds"

[[macro]]
name = "dpc_mast"
lef = "build/dpc_mast/abstract/dpc_mast.lef"
gds = "build/dpc_mast/final.gds"
lib = { slow = "build/dpc_mast/abstract/dpc_mast_slow.lib", typical = "build/dpc_mast/abstract/dpc_mast_typical.lib", fast = "build/dpc_mast/abstract/dpc_mast_fast.lib" }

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
sdc = ["constraints/dpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after global placement"
