include = "signoff/dfd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dfd_top/rtl/1_synth.v"
odb = "build/dfd_top/6_final.odb"
gds = "build/dfd_top/6_final.gds"

# The top's layout is release 1.1's, brought to the RTL by a functional ECO on its routed database
# (flow/dfd_top/feco.tcl): the patch's two cells are new, and release 1.1's OR3 of slot 0's keep term is gone
[frozen]
start = "build/dfd_top/6_eco.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["_18732_", "clkbuf_trunk_south"]
reason = "the functional ECO replaces the OR3 _18732_ of slot 0's keep term by an OR4 (feco_slot0_keep), and swaps clkbuf_trunk_south, which drives the selector's clock branch alone, from SLVT to LVT in place, so that the selector's clock arrives 9.7 ps later at SS"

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

# Crossings between core_clk and fab_clk (interface specification, sections Clocks and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_regs.request_toggle_reg", "u_control.u_request_sync.acknowledge_toggle_reg", "u_control.u_status_sync.snapshot_toggle_reg", "u_control.u_status_sync.toggle_seen_reg"]
reason = "request, acknowledge and status toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg"]
reason = "the core reset pin, asserted at any time, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.fab_rst_n_reg", "u_core_reset_sync.second_stage_reg"]
reason = "each domain's reset also resets the other end of the handshakes, through a reset synchronizer in that end's domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status_sync.snapshot[*]_reg"]
to = ["u_control.u_status_sync.fab_status[*]_reg"]
reason = "status snapshot, held while the toggles differ and copied when the synchronized toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.u_centre.data_out[*]_reg", "u_control.u_ahb_regs.u_penalty.data_out[*]_reg", "u_control.u_ahb_regs.u_zone0.data_out[*]_reg", "u_control.u_ahb_regs.u_zone1.data_out[*]_reg", "u_control.u_ahb_regs.u_zone2.data_out[*]_reg", "u_control.u_ahb_regs.request_kind[*]_reg"]
reason = "configuration, held by ERROR on writes while ENABLE or PENDING is 1, loaded into the core's shadows under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_regs.g_kernel_data[*].u_word.data_out[*]_reg", "u_control.u_ahb_regs.kernel_address[*]_reg"]
to = ["u_column_source.launch_low[*]_reg"]
reason = "kernel staging and address, held by ERROR on writes while PENDING is 1, launched as kernel beats under the synchronized commit request"
