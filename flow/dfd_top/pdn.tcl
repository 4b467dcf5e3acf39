# Top grid: partitions joined from above

# Slices end their grid in M5 straps, which the top's M6 straps cross. The top's own M5 straps stop a halo short
# of each partition, because in t10 they ran up to 0.1 um from the north slices' M5 pins on the same x and
# left 25 shorts that the router could not clear. That gap is in x; in y the halo is 0.81 um, three rows of 0.27,
# because a full halo of 1.08 um (run t13) ended each M5 strap one rail short of the row-cut boundary, and the
# three M1 ground rails on that boundary (y 93.96, 85.32 and 11.88 um) got no via: 50, 29 and 17 mV of the
# 7.11% VSS drop in t13, against 4.6 mV on the next worst rail.
set pdn_halo [list $macro_halo 0.81 $macro_halo 0.81]
define_pdn_grid -name slices -macro -cells dfd_slice -grid_over_boundary -halo $pdn_halo
add_pdn_connect -grid slices -layers {M5 M6}

# The selector ends its grid in M6 straps, which the top's M7 straps cross; the vias are spread as in the core grid
define_pdn_grid -name selector -macro -cells dfd_selector -grid_over_boundary -halo $pdn_halo
add_pdn_connect -grid selector -layers {M6 M7} -cut_pitch 0.078
