# CLOCK TREE
# RVT buffers, the tree's wires estimated on M5 rather than the platform's
# 51 ohm/um.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
# Clusters of eight give the register tree five H-tree levels. With 20
# registers a cluster it stopped at three, and a third-level net drove 15
# leaf buffers over about 250 um, 99 ps of wire and 309 ps of slew on the
# global route (lp-route-4).
set cts_sink_cluster_size 8
set cts_sink_cluster_diameter 20

# The macros' clock pins are taken off before the tree is built and hung on
# its nearest leaf net afterwards, since the tree builder would give them a
# separate, early branch.
set cts_detach_macros 1

# Hold repair after the tree. A margin of 20 ps took 6,933 buffers, most of
# them on the scan links; 10 ps still covers the flat timing's few ps.
set hold_margin 10

# Leaf clusters further than this below the latest are delayed (ps).
set cts_leaf_band 40
set cts_leaf_rounds 4

# Hold margin at global route. At 10 ps the lane pair's hold buffers landed
# on FMA paths and cost 127 ps of setup. 5 ps covers most of the 6.7 ps that
# sign-off's extraction found below the flow's figure on lp-route-6.
set groute_hold_margin 5

# Lowest clock routing layer.
set clock_min_layer M4

# The leaves are balanced again on the global route, against the 95th
# percentile. On lp-route-6's global route the release inputs' registers
# sat on leaves 100 ps before the mean arrival.
set groute_clock_balance 1
set groute_leaf_quantile 0.95
