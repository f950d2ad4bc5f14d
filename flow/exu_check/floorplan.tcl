# PINS
# The bus of lane pair p sits on the edge that faces it and spans the rows
# of that lane pair, in the order of the lane pair's own inner edge, so the
# channel wires run straight.
foreach pair {0 1 2 3} {
  set bottom [expr {[dict get $pair_rows $pair] - $check_y + $block_inset + 0.5}]
  set top [expr {[dict get $pair_rows $pair] - $check_y + $lp_h - $block_inset - 0.5}]
  place_edge_pins [check_bus_pins $pair] [dict get $pair_edges $pair] $check_bus_layers $bottom $top
}

# The top's copy of the decision leaves west at mid-height, into the
# channel between u_lp0 and u_lp1, where the top's rel_ register sits. The
# clock, reset and scan leave south.
set middle [expr {$lp_y_south + $lp_h - $check_y + [snap 10.0 $row_h] / 2.0}]
place_edge_pins [port_names {rel_valid[4] rel_set[8] rel_set[9] rel_outcome[8] rel_outcome[9]}] west $check_bus_layers [expr {$middle - 1.5}] [expr {$middle + 1.5}]
set south [concat [port_names {scan_in* scan_en rst_n}] clk [port_names scan_out*]]
place_edge_pins $south $top_bus_edge $top_bus_layers 1.5 [expr {$check_w - 1.5}]
