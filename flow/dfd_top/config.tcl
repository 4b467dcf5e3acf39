# Top level settings, by stage

# synthesis
set clock_period 889
set synth_blackboxes {dfd_slice dfd_selector}

# partition views, written from the partitions' placed databases; PARTITION_VIEWS can point elsewhere
set views_root [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "$repo_dir/build/%s/views"}]
foreach partition {dfd_slice dfd_selector} {
  set views [format $views_root $partition]
  lappend extra_lefs $views/$partition.lef
  foreach corner {SS FF TT} {
    lappend extra_libs($corner) $views/${partition}_$corner.lib
  }
}

# floorplan
# Outline fixed at RTL freeze, width and height in um
set outline {375.84 187.92}
# The die comes from the partitions in this level's floorplan.tcl; utilisation is the expected
# share of the core under macros and cells, which the floorplan check holds it to
set utilisation 0.77
set aspect_ratio 0.5
set core_margin 2.16
set macro_halo 1.08
set io_channel 15.12
set bank_channel 16.2
set spine 10.8
set selector_channel 10.8
set pin_sides {
  west {tile_*}
  east {depth_*}
  south {core_clk core_rst_n fab_clk ahb_* scan_* test_mode}
}

# routing
set top_layer M7

# power grid: straps as {layer width spacing pitch offset}
set pdn_pin_layer M7
set pdn_straps {
  {M5 0.12 0.072 5.4 1.5}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.096 10.8 1.0}
}

# placement
set place_density 0.6
# Electrical repair with margin: wires between the spine and the east I/O channel go round the selector, longer
# than the placement estimate, and slews came out at 335 to 608 ps at sign-off in run s7
set repair_design_args {-slew_margin 20 -cap_margin 10}
set scan_chains {{core_clk {scan_in[10] scan_in[11]} {scan_out[10] scan_out[11]}} {fab_clk {scan_in[12]} {scan_out[12]}}}

# clock tree: the top's registers at SS, in ps. The partitions' own trees come from their views, whose measured
# mean latency the branches are balanced against; the flat clock report holds the whole to 595 and 100 ps.
set clock_insertion_budget 595

# A partition's registers clock at its pin plus the mean latency that its views measured at a corner (or the
# latest or earliest: which = max or min)
proc view_clock_latency {master corner {which mean}} {
  set lib [lsearch -inline -glob $::extra_libs($corner) */${master}_$corner.lib]
  set path [regsub {\.lib$} $lib .clock]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {core_clk registers \d+ mean ([0-9.]+) min ([0-9.]+) max ([0-9.]+)} $text -> mean min max]} {
    error "$path gives no measured clock latency, so the views did not come from a database with a clock tree"
  }
  return [expr {[set $which] * 1e-12}]
}
set clock_skew_budget 100
set clock_cluster_size 10
set clock_cluster_diameter 30
# 12 ps: flat sign-off with extracted parasitics read hold 7.2 ps (FF, scan shadows to scan inputs) and 9.9 ps
# (tile_tuser, functional mode at SS) worse than the flow's 6 ps margin in run s7
set hold_margin 12
# Hold repair after the tree takes the kit's hold delay cells, which the platform keeps out with its other weak
# cells. At FF an HB4xp67 gives about 38 ps for 0.102 um2 where a BUFx2 gives 17 ps for 0.073 um2, so the
# memories' inputs need fewer cells and less area for the same padding. Synthesis and the tree never use them.
set hold_delay_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
# The tile banks' memories clock this long before the mean of the registers that they exchange data with, at SS
# (floorplan document, section Field clock)
set memory_lead 55e-12
# and keeps the limits of the flat timing check (100 ps on register-pair skew and on the spread over every sink)
# with the 10 ps that the design keeps. The spread is taken to the latest register, and the latest sinks are the
# partitions' memories, up to 15 ps after their latest register (k11). The clock tree stage and the ECO each keep
# room of their own below these for what follows them (flow/dfd_top/memory_clock.tcl).
set memory_pair_skew 90e-12
set memory_spread 75e-12
# Margins that keep release 1.0's sign-off figures (top setup +6.96 ps and hold +7.61 ps, run t25) by design.
# The ECO's hold repair works on its own extraction, and the detailed route after it cost hold up to 7.1 ps
# at sign-off (s18: five tile-input paths 1.1 ps short at FF on a 6 ps margin; t25: +7.61 ps on 10), so the
# margin is 7.61 + 7.1, rounded up.
set eco_hold_margin 15
# The finish stage times the ECO's extraction, which is what sign-off reads: in t25 its last figure, +6.963 ps,
# was sign-off's to the femtosecond. Vt swaps there go on while the worst setup path is under this threshold,
# release 1.0's +6.96 ps rounded up.
set finish_setup_threshold 7.0
# The stock tree leaves the top's registers spread over 180 ps (runs t1 to t3), and hold repair then needs more
# than the tool's cap of 20% of the instances
set hold_buffer_percent 60
# The stock tree misses both budgets at the top (run t4: 879 ps latest, 208 ps spread), and the top is routed
# anyway so that the misses are measured flat and listed; the top needs a trunk of its own
set clock_budgets_stop 0
