# BLOCKS
proc lanepair_id {inst} {
  set id 0
  foreach bit {1 0} {
    set net [[$inst findITerm "lanepair_id\[$bit\]"] getNet]
    set high 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set high 1 }
    }
    set id [expr {2 * $id + $high}]
  }
  return $id
}

set placed {}
foreach inst [block_instances] {
  set key [expr {[[$inst getMaster] getName] eq "exu_check" ? "check" : [lanepair_id $inst]}]
  if {[dict exists $placed $key]} { error "two blocks claim place $key" }
  dict set placed $key [$inst getName]
  lassign [dict get $block_places $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
if {[dict size $placed] != 5} { error "expected four lane pairs and the check partition, found [dict keys $placed]" }

# PINS
# The wide links leave south in the interleaved order, with the clock at the
# centre. The AHB side, resets, faults and scan leave west.
set order [split [string trim [read [open $build/south_pins.txt]]] \n]
set centre [lsearch -exact $order clk]
set middle [expr {$die_w / 2.0}]
place_edge_pins [lrange $order 0 [expr {$centre - 1}]] south $south_layers 12.0 [expr {$middle - 1.0}]
place_edge_pins clk south $south_layers [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_edge_pins [lrange $order [expr {$centre + 1}] end] south $south_layers [expr {$middle + 1.0}] [expr {$die_w - 4.0}]
place_edge_pins [port_names $west_pins] west $west_layers 4.0 [expr {$die_h - 4.0}]

# CHANNEL BLOCKAGES
# The placer filled the channels between the north and south lane pairs
# with issue and scoreboard logic, whose nets to the west strip then filled
# every horizontal track at the channel's west end (352 nets across x = 12 um
# on top-route-4), so the global router sent others round the north margin.
# A soft blockage keeps logic out of these channels and leaves them to
# wires and repair buffers.
set block [ord::get_db_block]
foreach {north south} {0 1 2 3} {
  set upper [[$block findInst [dict get $placed $north]] getBBox]
  set lower [[$block findInst [dict get $placed $south]] getBBox]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  $blockage setSoft
}
