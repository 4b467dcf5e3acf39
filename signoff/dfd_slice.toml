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

# Port budgets from the bus plan: the top's share of each cycle at the partition's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
