name,figure,value
mte_slice,cell_area_um2,7672.94
mte_slice,core_area_um2,19871.7
mte_slice,die_area_um2,20512.8
mte_slice,excepted_endpoints,0
mte_slice,exceptions,5
mte_slice,hold_slack_ns,0.006449
mte_slice,period_ns,1
mte_slice,power_mw,30.1735
mte_slice,setup_slack_ns,0.017171
mte_slice,synth_cells,33875
mte_slice,timed_endpoints,51084
mte_slice,wire_length_um,329552
