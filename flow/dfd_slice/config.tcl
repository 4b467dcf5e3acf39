# Slice partition settings, by stage

# synthesis
set clock_period 889
set synth_blackboxes {}

# floorplan
# Outline fixed at RTL freeze, width and height in um
set outline {98.928 82.08}
# The core is sized below the specification's 53%, because the clock tree and the hold and setup repair
# add 5 to 6% to the placed area, and the target is the routed utilisation
set utilisation 0.505
set aspect_ratio [expr {88.0 / 108.0}]
set core_margin 1.08
set macro_halo 2.16
set pin_sides {
  north {*}
}

# routing
set top_layer M5

# power grid: straps as {layer width spacing pitch offset}
set pdn_pin_layer M5
set pdn_straps {
  {M5 0.12 0.072 1.984 1.0}
}

# placement
set place_density 0.62
set scan_chains {
  {core_clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}
}

# clock tree: budgets at SS, in ps
set clock_insertion_budget 330
set clock_skew_budget 40
# Sink clusters of 10 within 30 um, because smaller and larger ones spread the registers' arrivals further
set clock_cluster_size 10
set clock_cluster_diameter 30
# Hold is repaired 6 ps past zero, because flat timing at the top reads hold inside a block up to 6 ps worse
set hold_margin 6
