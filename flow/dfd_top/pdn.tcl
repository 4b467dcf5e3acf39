# Top grid: partitions joined from above

# Slices end their grid in M5 straps, which the top's M6 straps cross. The top's own M5 straps stop a halo short
# of each partition, because in t10 they ran up to 0.1 um from the north slices' M5 pins on the same x and
# left 25 shorts that the router could not clear.
define_pdn_grid -name slices -macro -cells dfd_slice -grid_over_boundary -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M5 M6}

# The selector ends its grid in M6 straps, which the top's M7 straps cross; the vias are spread as in the core grid
define_pdn_grid -name selector -macro -cells dfd_selector -grid_over_boundary -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid selector -layers {M6 M7} -cut_pitch 0.078
