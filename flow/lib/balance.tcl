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

proc balance_leaves {clock band rounds} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [leaf_groups $clock]
    if {![dict size $groups]} { return $count }
    set times [dict values $groups]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "leaf balance %s round %d: %d leaves, %.1f to %.1f ps, mean %.1f" $clock $round [dict size $groups] $earliest $latest $mean]
    set changed 0
    dict for {driver time} $groups {
      if {$time >= $latest - $band} continue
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

