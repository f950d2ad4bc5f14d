# CLOCK TREES
# clk and hclk get trees of their own. The partitions' clock pins are sinks
# of the clk tree, balanced to the latency that their views give.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40
set cts_detach_macros 0

# The link registers are balanced to the partitions' mean clock arrival, so
# paths across the hierarchy see no skew of the tree's making.
set cts_balance_blocks 1
set hold_margin 20

# Leaf clusters further than this below the latest are delayed (ps). Not
# used at the top: its leaves spread over 156 ps after the tree, and raising
# the early ones took 581 buffers and 133 ps more latency, so the band is
# wider than the spread.
set cts_leaf_band 1000

# Hold margin at global route.
set groute_hold_margin 0

# Lowest clock routing layer. The trunk crosses the die, and on M4 its
# global-route parasitics put the top's registers 450 ps later than the
# tree's M5 estimate.
set clock_min_layer M5
