# CLOCK TREES
# clk is drawn by build_clock_tree below: a trunk along the south strip
# that feeds the partitions' clock pins and register taps in every strip
# and channel. The tree builder clusters the registers under each tap and
# builds the tree of hclk.
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_wire_layer M5
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 20
set cts_detach_macros 0
set cts_options {-obstruction_aware}
set hold_margin 20

# Partitions more than this below the top's registers get buffers at their
# clock pins (ps). The band is wide on purpose. The lane pairs' own trees
# and the north lane pairs' long pin routes gain less at the fast corner
# than the top's pad chains, and come out up to 40 ps later against the
# top's registers there. They are therefore left a little early at the
# slow corner.
set cts_block_tolerance 25

# Leaf clusters further than this below the latest are delayed (ps). The
# latest is the 95th percentile, since a few leaves in the channels come
# late on their routes.
set cts_leaf_band 40
set cts_leaf_rounds 6
set cts_leaf_quantile 0.95

# The tree is balanced again on the global route (route.tcl): the taps
# first (groute_tap_balance below), then the leaves within a narrower band
# than the tree's, since the leaves of one tap lie close together.
set groute_clock_balance 1
set groute_leaf_band 20

# Hold margin at global route. Sign-off read -6.6 ps at FF on top-route-4,
# whose global route repaired hold with none.
set groute_hold_margin 10

# Lowest clock routing layer. The trunk crosses the die, and on M4 its
# global-route parasitics put the top's registers 450 ps later than the
# tree's M5 estimate.
set clock_min_layer M5

# TRUNK SETTINGS
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_pad_buffer BUFx4_ASAP7_75t_R
set trunk_spacing 60.0                  ;# um, longest register tap bin
set trunk_repeat 110.0                  ;# um, longest unbuffered trunk wire
set trunk_pad_delay 36.0                ;# ps, a pad buffer at the slow corner
set trunk_block_margin 10.0             ;# ps, top registers after the latest partition

# GEOMETRY
proc um_box {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Strips and channels as lines through their middles, found from the
# partitions' outlines. A vertical line is {v x y0 y1}, a horizontal one
# {h y x0 x1}.
proc trunk_lines {} {
  set block [ord::get_db_block]
  lassign [um_box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set boxes [lmap inst [block_instances] { um_box [$inst getBBox] }]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set south [list h [expr {($core_y0 + $bottom) / 2.0}] $core_x0 $core_x1]
  set lines {}

  # West strip
  if {$left - $core_x0 > 2.0} {
    lappend lines [list v [expr {($core_x0 + $left) / 2.0}] $bottom $top]
  }

  # Vertical channels between the columns
  set spans [lsort -real -index 0 [lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 > $reach + 2.0} {
      lappend lines [list v [expr {($reach + $x0) / 2.0}] $bottom $top]
    }
    set reach [expr {max($reach, $x1)}]
  }

  # Horizontal channels inside a column
  foreach lower $boxes {
    set nearest ""
    foreach upper $boxes {
      if {[lindex $upper 1] <= [lindex $lower 3]} continue
      if {[lindex $upper 0] >= [lindex $lower 2] || [lindex $upper 2] <= [lindex $lower 0]} continue
      if {$nearest eq "" || [lindex $upper 1] < [lindex $nearest 1]} { set nearest $upper }
    }
    if {$nearest eq ""} continue
    lappend lines [list h [expr {([lindex $lower 3] + [lindex $nearest 1]) / 2.0}] \
      [expr {max([lindex $lower 0], [lindex $nearest 0])}] [expr {min([lindex $lower 2], [lindex $nearest 2])}]]
  }
  return [list $south $lines $bottom]
}

proc line_distance {line x y} {
  lassign $line kind at from to
  if {$kind eq "v"} {
    return [expr {abs($x - $at) + max(0.0, $from - $y, $y - $to)}]
  }
  return [expr {abs($y - $at) + max(0.0, $from - $x, $x - $to)}]
}

proc line_point {line position} {
  lassign $line kind at
  if {$kind eq "v"} { return [list $at $position] }
  return [list $position $at]
}

# Smallest power of two of bins no longer than the spacing.
proc bin_count {length} {
  set bins 1
  while {$length / $bins > $::trunk_spacing} { set bins [expr {2 * $bins}] }
  return $bins
}

# CELLS
proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set site [[lindex [$block getRows] 0] getSite]
  set px [dbu $x]
  set py [dbu $y]
  $inst setLocation [expr {$px - $px % [$site getWidth]}] [expr {$py - $py % [$site getHeight]}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver iterm} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [[$driver findITerm Y] getNet]
}

proc new_trunk_buffer {x y} {
  return [clock_buffer clktrunk_[incr ::trunk_index] $::trunk_buffer $x $y]
}

# Repeaters along a path of points, one every trunk_repeat um, the first
# one a full step from the start. Returns the chain, driver side first.
proc repeat_path {points} {
  set chain {}
  set travelled 0.0
  set next $::trunk_repeat
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next < $travelled + $length - 1.0} {
      set fraction [expr {($next - $travelled) / $length}]
      lappend chain [new_trunk_buffer [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next [expr {$next + $::trunk_repeat}]
    }
    set travelled [expr {$travelled + $length}]
  }
  return $chain
}

# Connects a chain behind a driver and returns the chain's last cell, or
# the driver if the chain is empty.
proc link_chain {driver chain} {
  foreach inst $chain {
    drive $driver [$inst findITerm A]
    set driver $inst
  }
  return $driver
}

# BALANCED LINES
# A binary tree over the bins of [from, to]. Every node sits at the middle
# of its range and drives the middles of its halves, so that all leaves
# are equally far from the root, even where a branch without registers is
# left out. leaf_command gets the bin's index, the line and the position.
proc balanced_line {line from to bins first leaf_command} {
  if {$bins == 1} {
    return [{*}$leaf_command $first $line [expr {($from + $to) / 2.0}]]
  }
  set middle [expr {($from + $to) / 2.0}]
  set half [expr {$bins / 2}]
  set children {}
  foreach {a b index} [list $from $middle $first $middle $to [expr {$first + $half}]] {
    set child [balanced_line $line $a $b $half $index $leaf_command]
    if {$child ne ""} { lappend children $child }
  }
  if {![llength $children]} { return "" }
  lassign [line_point $line $middle] x y
  set node [new_trunk_buffer $x $y]
  foreach child $children {
    lassign [$child getLocation] cx cy
    lassign [line_point $line [expr {[lindex $line 0] eq "v" ? [um $cy] : [um $cx]}]] child_x child_y
    set chain [repeat_path [list $x $y $child_x $child_y]]
    drive [link_chain $node $chain] [$child findITerm A]
  }
  return $node
}

# REGISTER TAPS
proc register_tap {line_index bin line position} {
  set sinks [lindex $::trunk_bins $line_index $bin]
  if {![llength $sinks]} { return "" }
  lassign [line_point $line $position] x y
  set tap [clock_buffer clktap_[incr ::trunk_index] $::trunk_buffer $x $y]
  foreach iterm $sinks { drive $tap $iterm }
  lappend ::trunk_taps $tap $sinks
  return $tap
}

proc trunk_leaf {index line position} {
  set attached [dict get $::trunk_attach $index]
  if {![llength $attached]} { return "" }
  lassign [line_point $line $position] x y
  set leaf [new_trunk_buffer $x $y]
  dict set ::trunk_leaves $index $leaf
  return $leaf
}

proc nearest_leaf {x} {
  lassign $::trunk_line kind at from to
  set bins [bin_count [expr {$to - $from}]]
  set index [expr {int(($x - $from) / ($to - $from) * $bins)}]
  return [expr {min(max($index, 0), $bins - 1)}]
}

# DELAY PADS
# A chain of buffers in front of a cell, placed on the cell, so that the
# wire to it is still driven by the stronger buffer before.
proc pad_input {inst count} {
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set pad [clock_buffer clkpad_[incr ::trunk_index] $::trunk_pad_buffer [um $x] [um $y]]
    set net [$input getNet]
    $input disconnect
    $input connect [[$pad findITerm Y] getNet]
    [$pad findITerm A] connect $net
    set input [$pad findITerm A]
  }
}

# A horizontal channel is entered from the strip or channel at whichever
# of its ends lies nearer the middle of the die.
proc channel_entry {channel lines middle} {
  lassign $channel kind at from to
  set entry ""
  foreach line $lines {
    lassign $line other_kind other_at
    if {$other_kind ne "v" || (abs($other_at - $from) > 8.0 && abs($other_at - $to) > 8.0)} continue
    if {$entry eq "" || abs($other_at - $middle) < abs($entry - $middle)} { set entry $other_at }
  }
  if {$entry eq ""} { error "no strip or channel leads to the channel at y = $at" }
  return $entry
}

proc draw_trunk {} {
  global detached_blocks
  set block [ord::get_db_block]
  set ::trunk_index 0
  set ::trunk_taps {}
  lassign [trunk_lines] ::trunk_line lines bottom
  lassign $::trunk_line kind strip_y trunk_x0 trunk_x1
  set middle [expr {($trunk_x0 + $trunk_x1) / 2.0}]
  set all_lines [concat [list $::trunk_line] $lines]

  # Registers by line and bin
  set ::trunk_bins {}
  foreach line $all_lines {
    lassign $line kind at from to
    set bins [bin_count [expr {$to - $from}]]
    set empty {}
    for {set bin 0} {$bin < $bins} {incr bin} { lappend empty {} }
    lappend ::trunk_bins $empty
  }
  set clock_net [$block findNet clk]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] ok x y
    set x [um $x]
    set y [um $y]
    set index 0
    if {$y > $bottom} {
      set best 1e30
      for {set i 1} {$i < [llength $all_lines]} {incr i} {
        set distance [line_distance [lindex $all_lines $i] $x $y]
        if {$distance < $best} {
          set best $distance
          set index $i
        }
      }
    }
    lassign [lindex $all_lines $index] kind at from to
    set position [expr {$kind eq "v" ? $y : $x}]
    set bins [llength [lindex $::trunk_bins $index]]
    set bin [expr {min(max(int(($position - $from) / ($to - $from) * $bins), 0), $bins - 1)}]
    lset ::trunk_bins $index $bin [concat [lindex $::trunk_bins $index $bin] [list $iterm]]
  }

  # What each trunk leaf drives
  set ::trunk_attach {}
  set bin 0
  foreach sinks [lindex $::trunk_bins 0] {
    dict set ::trunk_attach $bin [expr {[llength $sinks] ? [list [list south $bin]] : {}}]
    incr bin
  }
  for {set index 1} {$index < [llength $all_lines]} {incr index} {
    if {![llength [concat {*}[lindex $::trunk_bins $index]]]} continue
    lassign [lindex $all_lines $index] kind at from to
    if {$kind eq "v"} {
      set path [list $at $strip_y $at [expr {($from + $to) / 2.0}]]
    } else {
      set entry [channel_entry [lindex $all_lines $index] $lines $middle]
      set path [list $entry $strip_y $entry $at [expr {($from + $to) / 2.0}] $at]
    }
    dict lappend ::trunk_attach [nearest_leaf [lindex $path 0]] [list line $index $path]
  }

  # Partition clock pins, on the south edges
  foreach {iterm net} $detached_blocks {
    lassign [um_box [[$iterm getInst] getBBox]] x0 y0 x1 y1
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set pin_x [um $pin_x]
    set end_y [expr {$y0 - 2.0}]
    if {$y0 <= $bottom + 1.0} {
      set path [list $pin_x $strip_y $pin_x $end_y]
    } else {
      set channel ""
      foreach line $lines {
        lassign $line kind at from to
        if {$kind eq "h" && $at < $y0 && $at > $y0 - 15.0 && $pin_x > $from && $pin_x < $to} { set channel $line }
      }
      if {$channel eq ""} { error "no channel under [[$iterm getInst] getName]" }
      set at [lindex $channel 1]
      set entry [channel_entry $channel $lines $middle]
      set path [list $entry $strip_y $entry $at $pin_x $at $pin_x $end_y]
    }
    dict lappend ::trunk_attach [nearest_leaf [lindex $path 0]] [list block $iterm $path]
  }

  # Trunk
  set ::trunk_leaves {}
  set bins [llength [lindex $::trunk_bins 0]]
  set root [balanced_line $::trunk_line $trunk_x0 $trunk_x1 $bins 0 trunk_leaf]

  # balance_blocks looks for the root buffer by the tree builder's name.
  $root rename clkbuf_0_clk
  [$root findITerm A] connect $clock_net

  # Branches off the trunk leaves. The register branches of a leaf share
  # one buffer, so that the delay they all need can be put in front of it.
  set ::trunk_groups {}
  dict for {index leaf} $::trunk_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set start [list [um $leaf_x] [um $leaf_y]]
    set group ""
    set first_tap [llength $::trunk_taps]
    foreach item [dict get $::trunk_attach $index] {
      if {[lindex $item 0] ne "block" && $group eq ""} {
        set group [new_trunk_buffer {*}$start]
        drive $leaf [$group findITerm A]
      }
      switch [lindex $item 0] {
        south {
          set tap [register_tap 0 $index $::trunk_line [um $leaf_x]]
          drive $group [$tap findITerm A]
        }
        line {
          lassign $item - line path
          lassign [lindex $all_lines $line] kind at from to
          set bins [llength [lindex $::trunk_bins $line]]
          set line_root [balanced_line [lindex $all_lines $line] $from $to $bins 0 [list register_tap $line]]
          set chain [concat [repeat_path [concat $start [lrange $path 2 end]]] [list $line_root]]
          link_chain $group $chain
        }
        block {
          lassign $item - iterm path
          set chain [repeat_path [concat $start [lrange $path 2 end]]]
          lappend chain [new_trunk_buffer {*}[lrange $path end-1 end]]
          drive [link_chain $leaf $chain] $iterm
          puts [format "block clock %s: %d buffers behind trunk leaf %d" [[$iterm getInst] getName] [llength $chain] $index]
        }
      }
    }
    if {$group ne ""} {
      lappend ::trunk_groups $group [expr {[llength $::trunk_taps] / 2 - $first_tap / 2}]
    }
  }

  # The partitions' pins are on the trunk now. Clearing the list keeps
  # cts.tcl from reconnecting them to the port with routes of their own.
  set detached_blocks {}
}

# TAP BALANCE
# Every tap's registers are brought to one mean arrival just above the
# latest partition's registers. balance_blocks then only delays partitions.
# Its other remedy, a buffer at the root, would delay the partitions too.
proc tap_means {} {
  set means {}
  foreach {tap sinks} $::trunk_taps {
    set times {}
    foreach iterm $sinks {
      lappend times [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# The delay that all taps of a trunk leaf need goes in front of their
# shared buffer, where it lies on the common clock path of their registers
# and adds no pessimism between them. Each tap then gets what it lacks.
proc pad_taps {target} {
  estimate_parasitics -placement
  set means [tap_means]
  set count 0
  set tap 0
  foreach {group taps} $::trunk_groups {
    set lack [tcl::mathfunc::min {*}[lmap mean [lrange $means $tap [expr {$tap + $taps - 1}]] { expr {$target - $mean} }]]
    set pads [expr {int($lack / $::trunk_pad_delay)}]
    if {$pads > 0} {
      pad_input $group $pads
      incr count $pads
    }
    incr tap $taps
  }
  puts "tap balance: $count buffers shared by the taps of a trunk leaf"

  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set means [tap_means]
    puts [format "tap balance round %d: %d taps, %.1f to %.1f ps, target %.1f ps" $round \
      [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
    set added 0
    foreach {tap sinks} $::trunk_taps mean $means {
      set pads [expr {int(($target - $mean) / $::trunk_pad_delay + 0.5)}]
      if {$pads <= 0} continue
      pad_input $tap $pads
      incr added $pads
    }
    incr count $added
    if {!$added} break
  }
  return $count
}

# TAP BALANCE ON THE ROUTES
# The tap balance above works on the placement estimate, with the tree's
# wires at M5's resistance. On the global route the long trunk wires lie on
# M5 to M7 and run longer: on the shuffle revision's top (clean-0101), the
# wire from the south strip's trunk up to the west strip's root took
# 54.4 ps against 22.3 ps on the estimate, and the taps of the west strip
# came 73 to 89 ps later than on the estimate, those of the south strip 5
# to 13 ps. The leaf balance could then only delay the other leaves
# towards them in steps of its band, and left them spread over 69 ps
# (clean-1231). So the taps are brought to one mean arrival again on
# the routes, with pads in front of each early tap, where the delay lies
# on the common clock path of the tap's registers. The target is the latest
# tap, or the latest partition plus the margin if that is later.
proc tap_sinks {tap} {
  set sinks {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}

proc groute_tap_balance {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktap_\d+$} [$inst getName]]} { lappend taps $inst }
  }
  if {![llength $taps]} { error "no clock taps on the global route" }
  set sinks [dict create]
  foreach tap $taps { dict set sinks $tap [tap_sinks $tap] }
  # The target is set once. Taken again in every round, it followed the
  # taps that the last round's pads had taken past it (four rounds on the
  # shuffle revision's top: 769.6, 773.1, 789.7 and 805.6 ps). A tap gets a
  # pad where it lacks three quarters of one, so that it does not overshoot
  # by more than a quarter; the leaf balance takes up the rest.
  set count 0
  set target ""
  for {set round 0} {$round < 4} {incr round} {
    balance_estimate
    set means {}
    foreach tap $taps {
      set times [lmap pin [dict get $sinks $tap] { get_property [get_pins $pin] arrival_max_rise }]
      lappend means [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
    }
    set partitions [tcl::mathfunc::max {*}[dict values [block_arrivals slow]]]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means [expr {$partitions + $::trunk_block_margin}]]
    }
    puts [format "tap balance on the routes round %d: %d taps, %.1f to %.1f ps, latest partition %.1f ps, target %.1f ps" \
      $round [llength $taps] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $partitions $target]
    set added 0
    foreach tap $taps mean $means {
      set pads [expr {int(($target - $mean) / $::trunk_pad_delay + 0.25)}]
      for {set i 0} {$i < $pads} {incr i} {
        delay_sink [$tap findITerm A] $::trunk_pad_buffer
      }
      incr added $pads
    }
    incr count $added
    if {!$added} break
  }
  return $count
}

# TREE
# cts.tcl runs balance_blocks only along with its own partition routes, so
# it is called here, after the taps are balanced.
proc build_clock_tree {} {
  draw_trunk
  set tap_nets [lmap {tap sinks} $::trunk_taps { [[$tap findITerm Y] getNet] getName }]
  clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer -clk_nets [concat hclk $tap_nets] \
    -sink_clustering_enable -sink_clustering_size $::cts_sink_cluster_size \
    -sink_clustering_max_diameter $::cts_sink_cluster_diameter {*}$::cts_options
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::cts_wire_layer
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[dict values [block_arrivals slow]]]
  set target [tcl::mathfunc::max {*}[tap_means] [expr {$latest + $::trunk_block_margin}]]
  puts "tap balance: [pad_taps $target] buffers"
  puts "block balance: [balance_blocks clk $::cts_block_tolerance] buffers"
}
