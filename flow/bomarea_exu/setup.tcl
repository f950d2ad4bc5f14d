source $::env(FLOW_DIR)/lib/plan.tcl

# OUTLINE
set blocks {exu_lanepair exu_check}
set die_area [list 0 0 $die_w $die_h]
set core_area [list 1.08 1.08 [expr {$die_w - 1.08}] [expr {$die_h - 1.08}]]
set target_util 0
set place_density 0.45

# BLOCKS
# Lane pairs by their lanepair_id: the west column is placed as drawn, the
# east column mirrored so that the inner edge of every lane pair faces the
# check partition.
set block_places [list \
  0 [list $lp_x_west $lp_y_north R0] \
  1 [list $lp_x_west $lp_y_south R0] \
  2 [list $lp_x_east $lp_y_north MY] \
  3 [list $lp_x_east $lp_y_south MY] \
  check [list $check_x $check_y R0]]
set macro_halo 1.08
set macro_orients {R0 MY}
set max_channel 12.0

# LAYERS
set min_layer M2
set max_layer M7
set supply_pin_layer M7

# PINS
set south_layers {M5}
set west_layers {M4 M6}
set west_pins {ahb_* hclk hresetn rst_n fault_* scan_*}

# SCAN
set scan_chains {clk {20 21 22} hclk {23}}
set async_inputs {rst_n hresetn}
