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
# Each block is moved by at most half a step from the plan, so that its pins
# fall on the top's tracks: x on the M5 grid (0.048 um, offset 0.012), y on
# both the M4 and the M6 grid (0.192 um). A mirrored block's pins count
# from its far edge.
proc track_snap {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}
set mirror_offset [expr {fmod(fmod(0.024 - $lp_w, 0.048) + 0.048, 0.048)}]
set west_x [track_snap $lp_x_west 0.048 0.0]
set east_x [track_snap $lp_x_east 0.048 $mirror_offset]
set north_y [track_snap $lp_y_north 0.192 0.0]
set south_y [track_snap $lp_y_south 0.192 0.0]
set block_places [list \
  0 [list $west_x $north_y R0] \
  1 [list $west_x $south_y R0] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x $south_y MY] \
  check [list [track_snap $check_x 0.048 0.0] [track_snap $check_y 0.192 0.0] R0]]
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

# ROUTING KEEP-OUTS
# The margins between the partitions and the north and east die edges hold
# no rows. The global router sent nets along the north margin on M2 (177 um
# and 460 ps of slew on top-route-4), so these margins get no global-route
# capacity below M7. The strips and channels keep theirs, since their rows
# reach the core's edge.
#
# The same call sets the layers whose global-route adjustment differs from
# the flow's 0.25, as layer and adjustment pairs in route_layer_adjustments.
# The west strip's vertical tracks are nearly full of the top's own nets
# (230 on M3 and 153 on M5 across its 10 um at y = 80 um, against 54 on M7),
# while the top's global route uses 7% of M7 and 16% of M5. At 0.25 the
# router sent a 110 um clock trunk wire into the strip 450 um round through
# the channels, and with the channels beside the check partition blocked it
# overflowed where the channel between g_lp[0] and g_lp[1] meets the strip.
# M7 therefore keeps all its tracks and M5 gets 0.15.
set route_layer_adjustments {M5 0.15 M7 0.0}
proc set_route_keepouts {} {
  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set margin [dbu 3.0]
  set boxes {}
  foreach inst [block_instances] {
    set box [$inst getBBox]
    if {[$die yMax] - [$box yMax] < $margin} {
      lappend boxes [list [um [$box xMin]] [um [$box yMax]] [um [$box xMax]] [um [$die yMax]]]
    }
    if {[$die xMax] - [$box xMax] < $margin} {
      lappend boxes [list [um [$box xMax]] [um [$box yMin]] [um [$die xMax]] [um [$box yMax]]]
    }
  }
  foreach box $boxes {
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
}
