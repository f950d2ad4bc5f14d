source $::env(FLOW_DIR)/lib/common.tcl
source $flow/$level/clock.tcl

load_stage 7_groute 0
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build/reports

# DETAILED ROUTE
# The seed is fixed, so that a run at the same thread count repeats.
detailed_route -output_drc $build/reports/8_route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
save_stage 8_route
