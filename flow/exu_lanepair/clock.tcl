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

# The release decision arrives 933 ps after the mean clock edge, which
# leaves its registers only the port buffer and one gate: they are clocked
# about 40 ps late.
set cts_late_registers {rel_*_q*_reg}
