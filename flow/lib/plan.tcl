# Chip plan in um, shared by every level so that partition pins meet across
# the channels. The derivation is in doc/floorplan.rst.
set site_w 0.054
set row_h 0.270

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# PARTITION OUTLINES
set lp_w [snap 172.584 $site_w]
set lp_h [snap 74.52 $row_h]
set channel [snap 10.0 $site_w]
set check_w [snap 20.52 $site_w]
set check_h [expr {2 * $lp_h + [snap 10.0 $row_h]}]

# TOP STRIPS
set west_strip [snap 10.0 $site_w]
set south_strip [snap 24.0 $row_h]
set edge_margin 2.16

# Block origins at the top, lower left corner of the placed outline.
set lp_x_west $west_strip
set check_x [expr {$lp_x_west + $lp_w + $channel}]
set lp_x_east [expr {$check_x + $check_w + $channel}]
set lp_y_south $south_strip
set lp_y_north [expr {$south_strip + $lp_h + [snap 10.0 $row_h]}]
set check_y $south_strip
set die_w [expr {$lp_x_east + $lp_w + $edge_margin}]
set die_h [expr {$lp_y_north + $lp_h + $edge_margin}]

# Core inset of every partition, to keep straps off the edge pins.
set block_inset 1.08
