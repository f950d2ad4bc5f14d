# Nets whose routed wire runs on M2 into a pin that has M2 shapes of its
# own (the scan flops' D, SI and SE).
proc m2_pin_nets {} {
  set rects {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
            dict lappend rects $mterm [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {![dict exists $rects [$iterm getMTerm]]} continue
      set inst [$iterm getInst]
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      foreach rect [dict get $rects [$iterm getMTerm]] {
        lassign $rect x1 y1 x2 y2
        switch [$inst getOrient] {
          R0 { lappend pins [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
          MX { lappend pins [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
          MY { lappend pins [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
          R180 { lappend pins [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
          default { error "ECO: [$inst getName] has orientation [$inst getOrient]" }
        }
      }
    }
    if {![llength $pins]} continue
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
        foreach pin $pins {
          lassign $pin x1 y1 x2 y2
          if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
