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
# A marked net alone takes the same tracks again. On the base top of
# clean-1229 the first round's route, its retry, a retry with another router
# seed and one that also routed again every net within 2 um of the marker
# all left eco_split_net_9_eco_4 on the last M3 track beside g_lp[3]'s
# outline, where its via down to M2 left an M2 line end 13 nm from the
# outline obstruction. Where a marker lies on a partition's edge, the last
# track beside that edge is therefore blocked for the edge's length, on each
# layer of the partition's obstruction that runs along it. Every net whose
# guides come within 2 um of a marker or reach a blocked track is routed
# again, and the blockages are taken out before the database is saved.
set tech [ord::get_db_tech]
set reach [dbu 2.0]
set edge_reach [dbu 0.1]
set windows {}
set blockages {}
set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer}
foreach {- sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  set x2 [dbu $x2]
  set y2 [dbu $y2]
  lappend windows [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  foreach word [regexp -all -inline {inst:\S+} $sources] {
    # The database keeps the escapes in a partition's instance name.
    set inst [$block findInst [string range $word 5 end]]
    if {$inst eq "NULL"} { error "ECO retry: no instance [string range $word 5 end]" }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges {}
    if {abs($x1 - [$box xMin]) <= $edge_reach || abs($x2 - [$box xMin]) <= $edge_reach} { lappend edges west }
    if {abs($x1 - [$box xMax]) <= $edge_reach || abs($x2 - [$box xMax]) <= $edge_reach} { lappend edges east }
    if {abs($y1 - [$box yMin]) <= $edge_reach || abs($y2 - [$box yMin]) <= $edge_reach} { lappend edges south }
    if {abs($y1 - [$box yMax]) <= $edge_reach || abs($y2 - [$box yMax]) <= $edge_reach} { lappend edges north }
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] $layer }
    }
    foreach edge $edges {
      set direction [expr {$edge in {west east} ? "VERTICAL" : "HORIZONTAL"}]
      dict for {name layer} $layers {
        if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] < 2} continue
        set pitch [$layer getPitch]
        switch $edge {
          west { set strip [list [expr {[$box xMin] - $pitch}] [$box yMin] [$box xMin] [$box yMax]] }
          east { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]] }
          south { set strip [list [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [$box yMin]] }
          north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pitch}]] }
        }
        lappend blockages [odb::dbObstruction_create $block $layer {*}$strip]
        lappend windows $strip
        puts [format "ECO retry: last %s track blocked along the %s edge of %s" $name $edge [$inst getName]]
      }
    }
  }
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
puts "ECO retry: $neighbours nets near the markers and the blocked tracks routed again"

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
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
save_stage $stage
