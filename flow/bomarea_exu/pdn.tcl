# CORE GRID
# Rails and M5/M6 straps in the strips and channels, M7 straps over the
# whole die. The M5 pitch is half the partitions' own. In top-route-3 a
# clock buffer beside the check partition lost 5.4 mV along 4.7 um of rail,
# because the nearest M5 strap lay in the halo, outside the rows.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 TO M7 VIAS
# Full arrays of 3 by 7 cuts. The deck asks 45 nm between V6 cuts, and the
# 80 nm pitch leaves 48 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# BLOCKS
# The partitions' M6 supply pins are taken by the M7 straps above them.
# The core straps reach one row closer to a partition than the rows do.
# With the rows' halo the first VDD rail above a partition lay 21 nm
# outside it, pdngen dropped its M2 to M5 vias, and that rail was fed from
# the channel's ends only (111 mV of drop in top-route-2).
set strap_halo [expr {$macro_halo - 0.27}]
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $blocks \
  -halo [list $strap_halo $strap_halo $strap_halo $strap_halo]
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.08 0.08}
