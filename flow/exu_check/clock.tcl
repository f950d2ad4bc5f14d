# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 40
set cts_detach_macros 0
set hold_margin 20

# Leaf clusters further than this below the latest are delayed (ps).
set cts_leaf_band 40

# Hold margin at global route.
set groute_hold_margin 20

# Lowest clock routing layer.
set clock_min_layer M4
