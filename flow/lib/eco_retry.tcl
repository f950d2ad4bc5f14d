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

# NEIGHBOURS OF EACH MARKER
# A marked net alone finds the same tracks taken again. On the base top of
# clean-1229 the first round's route, its retry and a retry with another
# router seed all left eco_split_net_9_eco_4 on the last M3 track beside
# g_lp[3]'s outline, with an M2 line end 13 nm from the outline. Every net
# whose guides come within 2 um of a marker is therefore routed again too.
set reach [dbu 2.0]
set windows {}
foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
  lappend windows [list [expr {[dbu $x1] - $reach}] [expr {[dbu $y1] - $reach}] \
    [expr {[dbu $x2] + $reach}] [expr {[dbu $y2] + $reach}]]
}
if {![llength $windows]} { error "ECO retry: no marker box in $report" }
set neighbours 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
        set near 1
        break
      }
    }
    if {$near} break
  }
  if {!$near} continue
  odb::dbWire_destroy $wire
  incr neighbours
}
puts "ECO retry: $neighbours nets near [llength $windows] markers routed again"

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
