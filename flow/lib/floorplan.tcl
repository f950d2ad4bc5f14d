source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

# NETLIST
read_physical
read_timing
read_verilog $build/1_synth.v
link_design $level
read_constraints

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS AND PINS
source $flow/$level/floorplan.tcl
check_macros $macro_halo
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# TAPS
# Rows stop a halo short of every macro, so that its pins keep their access.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
# Checked before the swap: scan inputs stay open until the chains are
# stitched after global placement.
check_constraints
scan_swap

puts [format "utilization at floorplan: %.1f%%" [util_percent]]
save_stage 2_floorplan
