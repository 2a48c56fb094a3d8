name,figure,value
mte_slice,cell_area_um2,7664.95
mte_slice,core_area_um2,19871.7
mte_slice,die_area_um2,20512.8
mte_slice,excepted_endpoints,0
mte_slice,exceptions,5
mte_slice,hold_slack_ns,0.009225
mte_slice,period_ns,1
mte_slice,power_mw,30.1654
mte_slice,setup_slack_ns,0.024905
mte_slice,synth_cells,33875
mte_slice,timed_endpoints,51084
mte_slice,wire_length_um,328251
mte_slice_b0,cell_area_um2,7664.95
mte_slice_b0,core_area_um2,19871.7
mte_slice_b0,die_area_um2,20512.8
mte_slice_b0,excepted_endpoints,0
mte_slice_b0,exceptions,5
mte_slice_b0,hold_slack_ns,0.009225
mte_slice_b0,period_ns,1
mte_slice_b0,power_mw,30.1654
mte_slice_b0,setup_slack_ns,0.021872
mte_slice_b0,synth_cells,33797
mte_slice_b0,timed_endpoints,51088
mte_slice_b0,wire_length_um,328408
mte_top,bench_cycles_per_object,3.58
mte_top,bench_cycles_per_object_ctx8,5.95
mte_top,cell_area_um2,8611.14
mte_top,core_area_um2,50318
mte_top,die_area_um2,238782
mte_top,excepted_endpoints,409
mte_top,exceptions,17
mte_top,hold_slack_ns,0.005333
mte_top,max_delays_ns,8
mte_top,period_ns,1
mte_top,power_mw,259.467
mte_top,setup_slack_ns,0.050894
mte_top,synth_cells,28762
mte_top,timed_endpoints,51588
mte_top,wire_length_um,1.59985e+06
mte_top_b0,bench_cycles_per_object,3.58
mte_top_b0,bench_cycles_per_object_ctx8,5.95
mte_top_b0,cell_area_um2,8611.14
mte_top_b0,core_area_um2,50318
mte_top_b0,die_area_um2,238782
mte_top_b0,excepted_endpoints,409
mte_top_b0,exceptions,17
mte_top_b0,hold_slack_ns,0.005311
mte_top_b0,max_delays_ns,8
mte_top_b0,period_ns,1
mte_top_b0,power_mw,259.469
mte_top_b0,setup_slack_ns,0.050892
mte_top_b0,synth_cells,28893
mte_top_b0,timed_endpoints,51588
mte_top_b0,wire_length_um,1.60001e+06
