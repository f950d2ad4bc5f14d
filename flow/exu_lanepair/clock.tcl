# CLOCK TREE
# RVT buffers, the tree's wires estimated on M5 rather than the platform's
# 51 ohm/um.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40

# The macros' clock pins are taken off before the tree is built and hung on
# its nearest leaf net afterwards, since the tree builder would give them a
# separate, early branch.
set cts_detach_macros 1

# Hold repair after the tree. A margin of 20 ps took 6,933 buffers, most of
# them on the scan links; 10 ps still covers the flat timing's few ps.
set hold_margin 10

# Leaf clusters further than this below the latest are delayed (ps).
set cts_leaf_band 40

# Hold margin at global route. At 10 ps the lane pair's hold buffers landed
# on FMA paths and cost 127 ps of setup, so it only brings hold to zero.
set groute_hold_margin 0

# Lowest clock routing layer.
set clock_min_layer M4
