source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/port_registers.tcl

load_stage 3_pdn
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# TIMING-DRIVEN PLACEMENT
set port_registers [fix_port_registers]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
release_port_registers $port_registers

# SCAN CHAINS
# Stitched on the placed flops, so that each chain runs through its own
# stripe of the partition.
scan_stitch
check_constraints
save_stage 4_gplace
