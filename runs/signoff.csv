name,figure,value
dfd_selector,bench_tile_cycles,15360
dfd_selector,cell_area_um2,2459.63
dfd_selector,core_area_um2,9067.13
dfd_selector,die_area_um2,9555.15
dfd_selector,excepted_endpoints,0
dfd_selector,exceptions,2
dfd_selector,hold_slack_ns,0.001788
dfd_selector,period_ns,0.889
dfd_selector,power_mw,32.1035
dfd_selector,setup_slack_ns,0.016674
dfd_selector,synth_cells,13582
dfd_selector,timed_endpoints,13372
dfd_selector,wire_length_um,113519
dfd_slice,bench_tile_cycles,15360
dfd_slice,cell_area_um2,2502.77
dfd_slice,core_area_um2,7733.7
dfd_slice,die_area_um2,8120.01
dfd_slice,excepted_endpoints,0
dfd_slice,exceptions,2
dfd_slice,hold_slack_ns,0.004395
dfd_slice,period_ns,0.889
dfd_slice,power_mw,16.5725
dfd_slice,setup_slack_ns,0.00895
dfd_slice,synth_cells,16050
dfd_slice,timed_endpoints,9096
dfd_slice,wire_length_um,86584.2
dfd_top,bench_tile_cycles,15360
dfd_top,cell_area_um2,3590.22
dfd_top,core_area_um2,68211.1
dfd_top,die_area_um2,70627.9
dfd_top,excepted_endpoints,995
dfd_top,exceptions,15
dfd_top,hold_slack_ns,0.012963
dfd_top,max_delays_ns,0.889
dfd_top,period_ns,0.889
dfd_top,power_mw,179.453
dfd_top,setup_slack_ns,0.008667
dfd_top,synth_cells,14458
dfd_top,timed_endpoints,24959
dfd_top,wire_length_um,265972
