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

# Port budgets from the bus plan: the top's share of each cycle at the partition's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The cost beat carries the window's cost at full precision, with 8 fraction bits, and the selector uses the
# cost shifted right by 8 (interface specification, sections Cost beat and Costs)
[[allow]]
what = "unread_input"
names = ["cost0_data[0]", "cost0_data[1]", "cost0_data[2]", "cost0_data[3]", "cost0_data[4]", "cost0_data[5]", "cost0_data[6]", "cost0_data[7]", "cost1_data[0]", "cost1_data[1]", "cost1_data[2]", "cost1_data[3]", "cost1_data[4]", "cost1_data[5]", "cost1_data[6]", "cost1_data[7]", "cost2_data[0]", "cost2_data[1]", "cost2_data[2]", "cost2_data[3]", "cost2_data[4]", "cost2_data[5]", "cost2_data[6]", "cost2_data[7]", "cost3_data[0]", "cost3_data[1]", "cost3_data[2]", "cost3_data[3]", "cost3_data[4]", "cost3_data[5]", "cost3_data[6]", "cost3_data[7]"]
reason = "fraction bits of the cost beat, which the specification's selector drops (C = min(cost >> 8, 65535))"
