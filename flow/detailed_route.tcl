set clock_tree_built 1
source flow/load.tcl

# DETAILED ROUTE
set drc_file [file rootname $::env(FLOW_OUTPUT)]_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

save_stage
