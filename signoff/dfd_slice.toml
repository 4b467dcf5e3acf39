include = "signoff/dfd_slice.limits.toml"
design = "designs/dfd_slice.json"

[files]
synth = "build/dfd_slice/1_synth.v"
odb = "build/dfd_slice/6_final.odb"
gds = "build/dfd_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfd_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
