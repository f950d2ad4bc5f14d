source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow/$level/clock.tcl

load_stage 6_cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[llength [info procs set_route_keepouts]]} { set_route_keepouts }
file mkdir $build/reports

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing starts only from a clean
# global route.
global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_groute_before_repair

# CLOCK BALANCE ON THE ROUTES
# The tree's placement estimate misses routes that bend round the
# partitions, so the leaves and the partitions' clock pins are balanced again
# with routed parasitics. The SDC is read again for the new mean arrival.
if {[info exists groute_clock_balance] && $groute_clock_balance} {
  source $::env(FLOW_DIR)/lib/balance.tcl
  set ::balance_stage groute
  set ::balance_index [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  # A level's clock.tcl may balance its own taps on the routes first
  # (groute_tap_balance), and may narrow the leaf band for the routes.
  if {[llength [info procs groute_tap_balance]]} {
    puts "tap balance on the routes: [groute_tap_balance] buffers"
  }
  set quantile [expr {[info exists groute_leaf_quantile] ? $groute_leaf_quantile : $cts_leaf_quantile}]
  set band [expr {[info exists groute_leaf_band] ? $groute_leaf_band : $cts_leaf_band}]
  puts "leaf balance clk: [balance_leaves clk $band $cts_leaf_rounds $quantile] buffers"
  if {[llength $::blocks]} {
    puts "block balance: [balance_blocks clk $cts_block_tolerance] buffers"
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  read_constraints
  report_stage 7_groute_balanced
}

# REPAIR WITH ROUTED PARASITICS
# Incremental: only the nets that the repair touches are routed again. Setup
# keeps 20 ps for detailed routing, which took the check partition from
# -15.5 to -26.3 ps.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -max_passes 20 -repair_tns 100
repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_incremental.rpt

# A SECOND PASS
# The incremental route can send the repaired nets round the partitions:
# on the shuffle revision's top, nets from the south strip to g_lp[2]'s
# south edge went up the channel beside the check partition instead of over
# g_lp[3] on M7, and came to 1.48 ns of slew. Repair then runs once more on
# the new routes, as long as a net is over the slew limit or setup misses.
# Only a level with partitions has such detours; the partitions keep the one
# pass with which their recorded results were made.
if {[llength $::blocks]} { estimate_parasitics -global_routing }
proc groute_misses {} {
  set file [file tempfile path]
  close $file
  report_check_types -max_slew -max_capacitance -violators > $path
  set handle [open $path]
  set count [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  file delete $path
  set wns 0.0
  foreach corner $::corners {
    set wns [expr {min($wns, [sta::worst_slack_scene [sta::find_scene $corner] max])}]
  }
  return [list $count $wns]
}
for {set pass 2} {[llength $::blocks] && $pass <= 3} {incr pass} {
  lassign [groute_misses] count wns
  puts [format "groute repair pass %d: %d slew or capacitance misses, WNS %.1f ps" $pass $count [expr {$wns * 1e12}]]
  if {!$count && $wns >= 0.0} break
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 20 -max_passes 20 -repair_tns 100
  repair_timing -hold -hold_margin $groute_hold_margin -max_buffer_percent 40
  # On the shuffle revision's top, one buffer of this repair (wire8400)
  # found no site within the legalizer's default reach (DPL-0036), which
  # stopped the stage. It then searches again, farther.
  if {[catch {detailed_placement} message]} {
    puts "groute repair pass $pass: legalization failed ($message); again within 200 um by 60 um"
    detailed_placement -max_displacement {200 60}
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF states no antenna rules, so no diodes are placed.
estimate_parasitics -global_routing
check_constraints
report_stage 7_groute
save_stage 7_groute
