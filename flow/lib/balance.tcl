# LEAF BALANCING
# Sign-off wants every register on a port path within 5% of the period of
# the clock's mean arrival. The tree builder leaves whole leaf clusters
# 60 ps early or late, so each leaf buffer is judged by the mean arrival of
# its registers at the slow corner, and every leaf more than band ps below
# the latest is delayed by buffers in front of it.
proc leaf_groups {clock} {
  set groups {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { return {} }
  dict for {pin corners} [dict get $all $clock] {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    set driver [leaf_driver [$pin net]]
    if {$driver eq ""} continue
    dict lappend groups $driver $time
  }
  return [dict map {driver times} $groups { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

proc leaf_driver {net} {
  set pins [$net pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && ![$pin is_top_level_port]} { set driver [get_full_name [$pin instance]] }
  }
  $pins finish
  return $driver
}

proc buffer_input {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]] }
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# A buffer in front of the leaf, placed on it; legalization moves it aside.
proc delay_leaf {input} {
  if {$::balance_stage eq "groute"} {
    delay_sink $input BUFx4_ASAP7_75t_R {*}[[$input getInst] getLocation]
    return
  }
  set block [ord::get_db_block]
  set tag [incr ::balance_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbalance_$tag]
  set net [odb::dbNet_create $block clkbalance_net_$tag]
  $net setSigType CLOCK
  set parent [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation {*}[[$input getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# Parasitics for a balancing round: placement estimates after the tree, or
# the global route, in which case the changed nets are routed again first.
set ::balance_stage placement
proc balance_estimate {} {
  if {$::balance_stage eq "groute"} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Registers hung straight on a branch net of the tree, beside the buffers of
# the next level, arrive early. A buffer in front of that branch would delay
# its whole subtree, the latest leaves with it, and the balance then chased
# its own tail (lane pair, CTS: the latest leaf went from 282 to 366 ps in
# four rounds). Such registers are moved behind a buffer of their own.
proc split_registers {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return 0 }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} { return 0 }
  set net [$output getNet]
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {!$others || ![llength $registers]} { return 0 }
  set x 0
  set y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {round($x / [llength $registers])}]
  set y [expr {round($y / [llength $registers])}]
  set tag [incr ::balance_index]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbalance_$tag]
  set leaf [odb::dbNet_create $block clkbalance_net_$tag]
  $leaf setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set site [[lindex [$block getRows] 0] getSite]
  $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $buffer setPlacementStatus PLACED
  return 1
}

# The latest leaf is taken at a quantile of the leaves' arrivals, so that a
# single late leaf does not raise the whole tree.
proc balance_leaves {clock band rounds {quantile 1.0}} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    balance_estimate
    set groups [leaf_groups $clock]
    if {![dict size $groups]} { return $count }
    set times [dict values $groups]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real $times]
    set latest [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
    set earliest [lindex $sorted 0]
    puts [format "leaf balance %s round %d: %d leaves, %.1f to %.1f ps (%.1f at the quantile), mean %.1f" \
      $clock $round [dict size $groups] $earliest [lindex $sorted end] $latest $mean]
    set changed 0
    dict for {driver time} $groups {
      if {$time >= $latest - $band} continue
      if {[split_registers $driver]} {
        incr changed
        continue
      }
      set input [buffer_input $driver]
      if {$input eq ""} continue
      delay_leaf $input
      incr changed
    }
    incr count $changed
    if {!$changed} break
  }
  detailed_placement
  return $count
}
set ::balance_index 0


# PARTITION CLOCK PINS
# DR-14: the top's registers and every partition's registers share one mean
# clock arrival. A partition's register arrival is its pin's arrival plus the
# mean that its view's side file gives. Where a partition lands later than
# the top's registers, the top's register tree is delayed at its root first;
# then each early partition gets buffers in front of its clock pin.
proc block_latency {master corner} {
  set handle [open $::env(BUILD_ROOT)/$master/abstract/${master}_$corner.clock]
  set fields [gets $handle]
  close $handle
  if {[lindex $fields 0] ne "mean"} { error "unreadable clock arrival file for $master" }
  return [lindex $fields 1]
}

proc top_register_mean {clock} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::blocks $ref] >= 0} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} { error "no top registers on $clock" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc block_arrivals {corner} {
  set result {}
  foreach inst [block_instances] {
    set master [[$inst getMaster] getName]
    set pin [get_pins "[$inst getName]/clk"]
    set arrival [expr {[get_property $pin arrival_max_rise] + [block_latency $master $corner]}]
    dict set result $inst $arrival
  }
  return $result
}

proc insert_sink_buffer {iterm master x y tag} {
  insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins [$iterm getName]] \
    -location [list [um $x] [um $y]] -buffer_name clkbalance_$tag -net_name clkbalance_net_$tag
}

# One buffer between a sink pin and its net, placed at the sink. On a global
# route the resizer inserts it, so that the router follows the change.
proc delay_sink {iterm master {x ""} {y ""}} {
  set block [ord::get_db_block]
  set tag [incr ::balance_index]
  if {$x eq ""} { lassign [$iterm getAvgXY] ok x y }
  if {$::balance_stage eq "groute"} {
    # EST-0104 ("inconsistent parasitics state"): in the clean make
    # signoff's base top, insert_buffer stopped so at g_lp[0]'s clock pin
    # after the leaf balance had split one register group straight in the
    # database (split_registers). Without the leaf balance the same
    # insertion went through; estimating from the routes again, and ending
    # and restarting the incremental route, did not help; after a
    # placement estimate it went through (debug runs on that 6_cts). So on
    # EST-0104 the placement estimate is made, the routes' estimate taken
    # again, and the insertion tried once more. A level that never meets
    # EST-0104 takes the first call alone and is built as before.
    if {[catch {insert_sink_buffer $iterm $master $x $y $tag} message options]} {
      if {![string match *EST-0104* $message]} { return -options $options $message }
      puts "delay_sink: EST-0104 at [$iterm getName]; parasitics estimated again before the insertion"
      estimate_parasitics -placement
      estimate_parasitics -global_routing
      insert_sink_buffer $iterm $master $x $y $tag
    }
    [$iterm getNet] setSigType CLOCK
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbalance_$tag]
  set net [odb::dbNet_create $block clkbalance_net_$tag]
  $net setSigType CLOCK
  set parent [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set site [[lindex [$block getRows] 0] getSite]
  $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
  $buffer setPlacementStatus PLACED
}

# The partitions' clock pins come off the clock before the tree is built,
# so that the tree builder neither adds them to a register cluster nor
# delays the register tree by their insertion delay.
proc detach_block_clocks {} {
  set detached {}
  foreach inst [block_instances] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    $iterm disconnect
    lappend detached $iterm $net
  }
  return $detached
}

# Each pin gets a repeated wire of its own from the clock port. It runs
# along the south strip and, for a north partition, up the channel beside
# the check partition and along the channel under the partition's south
# edge, since no top cell can sit over a partition.
proc block_clock_route {iterm root_x root_y} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set die [$block getDieArea]
  set half_channel [dbu [expr {$::channel / 2.0}]]
  set strip_y [dbu [expr {$::south_strip / 2.0}]]
  if {$pin_y <= [dbu $::south_strip] + $half_channel} {
    return [list $root_x $root_y $root_x $strip_y $pin_x $strip_y $pin_x $pin_y]
  }
  if {abs([$box xMax] - [$die xMax] / 2) < abs([$box xMin] - [$die xMax] / 2)} {
    set channel_x [expr {[$box xMax] + $half_channel}]
  } else {
    set channel_x [expr {[$box xMin] - $half_channel}]
  }
  set channel_y [expr {$pin_y - $half_channel}]
  return [list $root_x $root_y $root_x $strip_y $channel_x $strip_y $channel_x $channel_y \
    $pin_x $channel_y $pin_x $pin_y]
}

proc attach_block_clocks {detached spacing} {
  set step [dbu $spacing]
  foreach {iterm net} $detached {
    $iterm connect $net
    set box [[lindex [$net getBTerms] 0] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {[$box yMax] + [dbu 2.0]}]
    set points [block_clock_route $iterm $root_x $root_y]

    # A repeater at the root and every spacing um along the route.
    delay_sink $iterm BUFx12f_ASAP7_75t_R $root_x $root_y
    set count 1
    set travelled 0
    set next $step
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
      if {$x1 eq ""} break
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      while {$next < $travelled + $length} {
        set fraction [expr {double($next - $travelled) / $length}]
        delay_sink $iterm BUFx12f_ASAP7_75t_R [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
          [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        incr count
        incr next $step
      }
      incr travelled $length
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    delay_sink $iterm BUFx12f_ASAP7_75t_R $pin_x $pin_y
    incr count
    puts [format "block clock %s: %d repeaters over %.1f um" [[$iterm getInst] getName] $count [um $travelled]]
  }
}

proc balance_blocks {clock tolerance} {
  set block [ord::get_db_block]
  set added 0

  # Partitions later than the top's registers delay the register tree at
  # its root buffer.
  balance_estimate
  set top [top_register_mean $clock]
  set latest [tcl::mathfunc::max {*}[dict values [block_arrivals slow]]]
  puts [format "block balance: top registers %.1f ps, latest partition %.1f ps" $top $latest]
  set root_buffer [$block findInst clkbuf_0_$clock]
  if {$root_buffer eq "NULL"} { error "no root buffer clkbuf_0_$clock" }
  set root [$root_buffer findITerm A]
  while {$latest > $top + $tolerance && $added < 12} {
    delay_sink $root BUFx4_ASAP7_75t_R
    incr added
    balance_estimate
    set top [top_register_mean $clock]
  }

  # Early partitions get buffers in front of their clock pins.
  foreach inst [block_instances] {
    set iterm [$inst findITerm clk]
    for {set step 0} {$step < 16} {incr step} {
      balance_estimate
      set arrival [dict get [block_arrivals slow] $inst]
      if {$arrival >= $top - $tolerance} break
      delay_sink $iterm BUFx6f_ASAP7_75t_R
      incr added
    }
    puts [format "block balance: %s registers at %.1f ps, top registers at %.1f ps, %d buffers" \
      [$inst getName] $arrival $top $step]
  }
  return $added
}
