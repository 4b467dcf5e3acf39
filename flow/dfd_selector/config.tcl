# Selector partition settings, by stage

# synthesis
set clock_period 889
set synth_blackboxes {}

# floorplan
# Outline fixed at RTL freeze, width and height in um
set outline {55.296 172.8}
# The core is sized below the specification's 55%, because the clock tree and the hold and setup repair
# add 5 to 6% to the placed area, and the target is the routed utilisation
set utilisation 0.52
set aspect_ratio [expr {176.0 / 55.0}]
set core_margin 1.08
set macro_halo 2.16
set pin_sides {
  west {cost* cfg_*}
  east {res_* stat_tag_error}
  south {core_clk core_rst_n scan_*}
}

# routing
set top_layer M6

# power grid: straps as {layer width spacing pitch offset}
set pdn_pin_layer M6
set pdn_straps {
  {M5 0.12 0.072 2.976 1.5}
  {M6 0.288 0.096 5.4 1.5}
}

# placement
set place_density 0.64
set scan_chains {
  {core_clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}
}

# clock tree: budgets at SS, in ps
set clock_insertion_budget 330
set clock_skew_budget 40
set clock_cluster_size 10
set clock_cluster_diameter 30
# Hold is repaired 6 ps past zero, because flat timing at the top reads hold inside a block up to 6 ps worse
set hold_margin 6
