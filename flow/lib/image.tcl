source $::env(FLOW_DIR)/lib/common.tcl

# The picture is drawn by KLayout from a DEF of the stage.
read_db $build/$::env(STAGE).odb
write_def $build/$::env(STAGE).def
