# EDGE PINS
# Pins are spread evenly over a stretch of one edge, in the order given,
# taking the layers in turn and sitting on their tracks.
set ::track {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set ::pin_width {M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set ::pin_depth 0.4

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} { error "pin pattern $pattern matches no port" }
    lappend names {*}$matched
  }
  return $names
}

proc place_edge_pins {names edge layers from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  set count [llength $names]
  if {!$count} return
  set step [expr {($to - $from) / double($count)}]
  foreach layer $layers {
    set pitch [lindex [dict get $::track $layer] 1]
    if {$step * [llength $layers] < 2 * $pitch} {
      error "[llength $names] pins do not fit on the $edge edge between $from and $to"
    }
  }
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [dict get $::track $layer] offset pitch
    set along [expr {$from + ($i + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set thin [dict get $::pin_width $layer]
    switch $edge {
      south { set location [list $along 0]; set size [list $thin $::pin_depth] }
      north { set location [list $along $height]; set size [list $thin $::pin_depth] }
      west { set location [list 0 $along]; set size [list $::pin_depth $thin] }
      east { set location [list $width $along]; set size [list $::pin_depth $thin] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
  }
  return none
}

# CHECK BUS
# One order serves both ends of a lane pair's check bus: the lane pair's
# inner edge and the facing stretch of the check partition. Operand and
# rotated operand bits alternate, as they meet in the same operand register.
set ::check_bus {
  rel_valid rel_set rel_outcome
  res_valid res_pass res_slot res_set res_retry res_active res_poison res_data
  op_valid op_slot op_net rot_valid rot_slot
}

proc bus_width {name} {
  set bits 0
  foreach port [get_ports -quiet $name*] {
    if {[regexp "^$name\\\\?\\\[\\d+\\\\?\\\]\$" [get_full_name $port]]} { incr bits }
  }
  return [expr {$bits ? $bits : 1}]
}

# Port names of the check bus of lane pair `pair`, or of the lane pair
# itself when pair is empty.
proc check_bus_pins {pair} {
  set names {}
  foreach bus [concat $::check_bus {op_data rot_data}] {
    set width [bus_width $bus]
    if {$pair ne ""} {
      set width [expr {$width / ([string match rel_* $bus] ? 5 : 4)}]
    }
    set base [expr {$pair eq "" ? 0 : $pair * $width}]
    for {set bit 0} {$bit < $width} {incr bit} {
      if {$pair eq "" && $width == 1} {
        dict set names $bus [list $bus]
      } else {
        dict lappend names $bus "$bus\[[expr {$base + $bit}]\]"
      }
    }
  }
  set order {}
  foreach bus $::check_bus {
    lappend order {*}[dict get $names $bus]
  }
  foreach operand [dict get $names op_data] rotated [dict get $names rot_data] {
    lappend order $operand $rotated
  }
  return $order
}
