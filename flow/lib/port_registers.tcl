# PORT REGISTERS
# Every port is registered right behind its pin, and a path between a pin and
# its register has only one share of the cycle (267 ps in a partition). Each
# such register is put at its pin and fixed there for global placement, so
# that the placer builds the rest of the logic round it. Legalization later
# moves it by a few sites at most.

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "" \
    && ![string match ICG* [[$inst getMaster] getName]]}
}

# The register behind an input pin: the only load of its net, or the only
# load behind a single gate that is the net's only load.
proc input_register {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {[is_register $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set outputs [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else continue
    }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} { return "" }
    set net [[lindex $outputs 0] getNet]
  }
  return ""
}

# The register in front of an output pin, through at most four inverters or
# buffers. The register may drive other logic too, which has the whole cycle.
proc output_register {net} {
  for {set depth 0} {$depth < 5} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    set master [[$inst getMaster] getName]
    if {![string match INV* $master] && ![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc fix_port_registers {} {
  set block [ord::get_db_block]
  lassign [lmap value [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] {um $value}] x0 y0 x1 y1
  set inset 1.0
  set fixed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set io [$bterm getIoType]
    if {$io eq "INPUT"} {
      set inst [input_register $net]
    } elseif {$io eq "OUTPUT"} {
      set inst [output_register $net]
    } else {
      continue
    }
    if {$inst eq "" || [$inst getPlacementStatus] eq "FIRM"} continue
    lassign [$bterm getFirstPinLocation] ok px py
    set px [um $px]
    set py [um $py]
    switch [pin_edge $bterm] {
      south { set x $px; set y [expr {$y0 + $inset}] }
      north { set x $px; set y [expr {$y1 - $inset - 0.27}] }
      west { set x [expr {$x0 + $inset}]; set y $py }
      east { set x [expr {$x1 - $inset - 1.0}]; set y $py }
      default continue
    }
    $inst setLocation [dbu $x] [dbu [expr {$y0 + floor(($y - $y0) / 0.27) * 0.27}]]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
  puts "port registers fixed at their pins: [llength $fixed]"
  return $fixed
}

proc release_port_registers {fixed} {
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}
