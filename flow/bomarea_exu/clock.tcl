# CLOCK TREES
# clk and hclk get trees of their own. The partitions' clock pins are fed
# apart from the tree and balanced to its registers afterwards.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 20
set cts_detach_macros 0

# The tree avoids the partitions, which carry no top cells. The partitions'
# clock pins are left out of it and fed from the port by their own
# buffers, so that its registers are not delayed by the partitions'
# insertion delay (DR-14).
set cts_options {-obstruction_aware}
set cts_block_tolerance 10
set cts_block_repeater_spacing 60
set hold_margin 20

# Leaf clusters further than this below the latest are delayed (ps). The
# latest is the 95th percentile, since a few leaves in the channels come
# late on their routes.
set cts_leaf_band 40
set cts_leaf_rounds 6
set cts_leaf_quantile 0.95

# The tree is balanced again on the global route (route.tcl).
set groute_clock_balance 1

# Hold margin at global route.
set groute_hold_margin 0

# Lowest clock routing layer. The trunk crosses the die, and on M4 its
# global-route parasitics put the top's registers 450 ps later than the
# tree's M5 estimate.
set clock_min_layer M5
