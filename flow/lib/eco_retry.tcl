source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow/$level/clock.tcl
source $flow/lib/pin_access.tcl

# A new session for the nets that the ECO's route left with a marker: the
# router keeps the design that it read in its first call, so the same
# session cannot route them again from scratch. top-route-4's ECO ended
# with one M4 spacing marker between a net and a lane pair's outline
# obstruction after 64 iterations.
set stage $::env(ECO_TO)
load_stage ${stage}_unclean
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[llength [info procs set_route_keepouts]]} { set_route_keepouts }

# MARKED NETS
set report $build/reports/${stage}_drc.rpt
set handle [open $report]
set text [read $handle]
close $handle
set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
if {![llength $names]} { error "ECO retry: no net named in $report" }
set block [ord::get_db_block]
global_route -start_incremental
foreach word $names {
  set name [string range $word 4 end]
  set net [$block findNet [string map {"\\" ""} $name]]
  if {$net eq "NULL"} { error "ECO retry: no net $name" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "ECO retry: $name routed again"
}

# A new router session meets the same two faults of routed wires as the
# ECO's own route, so the same nets are routed again: those with a
# non-default rule, and those that enter an M2 pin on M2. Without them the
# retry of top-shuffle on clean-1229 stopped with DRT-1231 on
# u_store_buffer.buffer[3][181]_reg/SI.
set rule_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rule_nets
}
set pin_nets [m2_pin_nets]
foreach net $pin_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO retry: $rule_nets nets with a non-default rule and [llength $pin_nets] that enter an M2 pin on M2 routed again"
global_route -end_incremental

# ROUTE
set report $build/reports/${stage}_retry_drc.rpt
detailed_route -output_drc $report -or_seed 42 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  error "ECO retry: the route left $violations violations ($report)"
}
save_stage $stage
