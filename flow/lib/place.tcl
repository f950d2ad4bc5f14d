source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl

load_stage 4_gplace
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
estimate_parasitics -placement
report_stage 4_gplace

# PORT BUFFERS AND ELECTRICAL REPAIR
# SLVT is kept out of buffering and sizing, and allowed only to the timing
# repair below.
set slvt [get_lib_cells *_SL]
set_dont_use $slvt
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 2 $tie
}
detailed_placement

# SETUP REPAIR
unset_dont_use [get_lib_cells -quiet {*_SL}]
set_cell_choice
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_stage 5_place
save_stage 5_place
