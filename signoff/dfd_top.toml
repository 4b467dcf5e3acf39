include = "signoff/dfd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dfd_top/1_synth.v"
odb = "build/dfd_top/6_final.odb"
gds = "build/dfd_top/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "dfd_slice"
lef = "build/dfd_slice/views/dfd_slice.lef"
gds = "build/dfd_slice/6_final.gds"
lib = { slow = "build/dfd_slice/views/dfd_slice_SS.lib", fast = "build/dfd_slice/views/dfd_slice_FF.lib", typical = "build/dfd_slice/views/dfd_slice_TT.lib" }

[[macro]]
name = "dfd_selector"
lef = "build/dfd_selector/views/dfd_selector.lef"
gds = "build/dfd_selector/6_final.gds"
lib = { slow = "build/dfd_selector/views/dfd_selector_SS.lib", fast = "build/dfd_selector/views/dfd_selector_FF.lib", typical = "build/dfd_selector/views/dfd_selector_TT.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dfd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfd_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Clocks, core_rst_n and the scan ports in functional mode: the reset is bounded by a
# maximum delay from its synchronizer, and scan_out only carries the chains in shift mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# An AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone; NONSEQ and SEQ are served alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ, and the register slave serves both alike (interface specification, section Transfers)"
