source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl

load_stage 5_place
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# GLOBAL ROUTE
# Congestion is reported, not repaired: the run finishes with overflow so
# that the map shows where it lies.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/6_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 6_groute
save_stage 6_groute

# Routing usage of every global-route cell, for the congestion picture.
gui::dump_heatmap Routing $build/reports/6_congestion.csv
exit
