source $::env(FLOW_DIR)/lib/plan.tcl

# OUTLINE
set blocks {}
set die_area [list 0 0 $check_w $check_h]
set core_area [list $block_inset $block_inset [expr {$check_w - $block_inset}] [expr {$check_h - $block_inset}]]
set target_util 46.0
set place_density 0.65

# MACROS
set macro_halo 2.0
set macro_orients {}

# LAYERS
set min_layer M2
set max_layer M6
set supply_pin_layer M6

# PINS
# Each lane pair's bus faces that lane pair, over the same stretch as the
# lane pair's own pins: u_lp0 and u_lp1 west, u_lp2 and u_lp3 east. The
# top's copy of the decision faces the channel between u_lp0 and u_lp1.
set pair_edges {0 west 1 west 2 east 3 east 4 west}
set pair_rows [list 0 $lp_y_north 1 $lp_y_south 2 $lp_y_north 3 $lp_y_south]
set check_bus_layers {M4 M6}
set top_bus_edge south
set top_bus_layers {M5}

# SCAN
set scan_chains {clk {0 1 2 3}}
set async_inputs {}
