# Top routing: legalisation may move a cell up to 108 um across and 108 um up, because repair buffers on
# nets that cross a partition land over it, and the nearest row can be half a slice away (run t4)
set route_placement_args {-max_displacement {2000 400}}

# Hold delay cells, as after the tree
unset_dont_use [get_lib_cells $hold_delay_cells]
