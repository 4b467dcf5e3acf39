include = "signoff/dfd_selector.limits.toml"
design = "designs/dfd_selector.json"

[files]
synth = "build/dfd_selector/1_synth.v"
odb = "build/dfd_selector/6_final.odb"
gds = "build/dfd_selector/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfd_selector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfd_selector.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
