source $::env(FLOW_DIR)/lib/common.tcl

# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory.
set stage $::env(STAGE)
load_stage $stage 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
