# Top grid: partitions joined from above

# Slices end their grid in M5 straps, which the top's M6 straps cross
define_pdn_grid -name slices -macro -cells dfd_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M6}

# The selector ends its grid in M6 straps, which the top's M7 straps cross; the vias are spread as in the core grid
define_pdn_grid -name selector -macro -cells dfd_selector -grid_over_boundary
add_pdn_connect -grid selector -layers {M6 M7} -cut_pitch 0.078
