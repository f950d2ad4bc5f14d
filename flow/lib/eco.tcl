source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow/$level/clock.tcl

load_stage 8_route
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
file mkdir $build/reports

# EXTRACTED TIMING
# The global route is made afresh first: the guides left in the routed
# database are incomplete, which stops the repair's estimates (RSZ-0074),
# and without a router session a repair move crashes in addDirtyNet. Nets
# that the repair changes are estimated from placement; every other net
# keeps its extracted parasitics.
global_route
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/8_route.spef
}
report_stage 9_eco_before

proc worst {side} {
  set slack 1.0
  foreach corner $::corners {
    set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $slack
}

# REPAIR
# Only when the routed layout misses: the cells that the repair adds or moves
# lose their wires, and the router connects them again.
if {[worst max] < 0 || [worst min] < 0} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/9_eco_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
} else {
  global_route -end_incremental
}
save_stage 9_eco
