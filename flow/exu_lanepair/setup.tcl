source $::env(FLOW_DIR)/lib/plan.tcl

# OUTLINE
set blocks {}
set die_area [list 0 0 $lp_w $lp_h]
set core_area [list $block_inset $block_inset [expr {$lp_w - $block_inset}] [expr {$lp_h - $block_inset}]]
set target_util 54.0
set place_density 0.62

# MACROS
set macro_halo 2.0
set macro_orients {R0 MY}

# LAYERS
set min_layer M2
set max_layer M6
set supply_pin_layer M6

# PINS
set check_bus_edge east
set check_bus_layers {M4 M6}
set top_bus_edge south
set top_bus_layers {M5}

# SCAN
set scan_chains {clk {0 1 2 3}}
set async_inputs {}
