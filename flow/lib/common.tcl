set level $::env(LEVEL)
set build $::env(BUILD)
set flow $::env(FLOW_DIR)
set platform $::env(PLATFORM_DIR)
set ::corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
source $flow/$level/setup.tcl

# KIT VIEWS
set ::vts {R L SL}
set ::corner_tag {slow SS fast FF typical TT}

proc kit_libraries {corner} {
  set tag [dict get $::corner_tag $corner]
  set dir $::platform/lib/NLDM
  set files {}
  foreach vt $::vts {
    set name [dict get {R RVT L LVT SL SLVT} $vt]
    lappend files $dir/asap7sc7p5t_AO_${name}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${name}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${name}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  # The macro has a typical view only; the SDC derates it by 10%.
  lappend files $dir/fakeram7_256x34.lib
  foreach block $::blocks {
    lappend files $::env(BUILD_ROOT)/$block/abstract/${block}_$corner.lib
  }
  return $files
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vts {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_256x34.lef
  foreach block $::blocks {
    read_lef $::env(BUILD_ROOT)/$block/abstract/$block.lef
  }
}

proc read_timing {} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
    foreach corner $::corners {
      foreach file [kit_libraries $corner] {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file [kit_libraries [lindex $::corners 0]] {
      read_liberty $file
    }
  }
  source $::platform/liberty_suppressions.tcl
}

# Stages from the clock tree on read the SDC with propagated clocks.
proc load_stage {name {timing 1}} {
  if {[regexp {^(\d+)_} $name -> number] && $number >= 6 && $name ne "6_groute" || $name eq "final"} {
    set ::clock_tree_built 1
  }
  if {$timing} { read_timing }
  read_db $::build/$name.odb
  if {$timing} {
    read_constraints
    source $::platform/setRC.tcl
    set_cell_choice
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# CELL CHOICE
# Flops, clock gates and clock buffers stay RVT. Platform exclusions as in
# its own flow, plus DFFHQx4, which has no scan twin.
proc set_cell_choice {} {
  set_dont_use [get_lib_cells -quiet {*x1p*_ASAP7* *xp*_ASAP7*}]
  set_dont_use [get_lib_cells -quiet {DFFHQx4_* *DFFL* *DFFASRH* *DHL* *DLL* SDFL*}]
  foreach vt {L SL} {
    set_dont_use [get_lib_cells -quiet "*DFF*_$vt SDF*_$vt ICG*_$vt TAPCELL*_$vt"]
  }
}

# CONSTRAINTS
# Every query in the SDC must match. A pattern that finds nothing stops the
# run instead of leaving a warning in the log.
proc strict_query {command args} {
  set flags {}
  set patterns {}
  set whole 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $args [incr i]]
      set whole 1
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $flags || $whole || ![llength $patterns]} {
    set found [::strict::$command {*}$args]
    if {!$whole || "-quiet" in $flags} { return $found }
    if {![llength $found]} { error "$command $args matches nothing" }
    return $found
  }
  set found {}
  foreach pattern $patterns {
    set part [::strict::$command {*}$flags -quiet $pattern]
    if {![llength $part]} { error "$command $pattern matches nothing" }
    lappend found {*}$part
  }
  return $found
}

proc read_constraints {} {
  namespace eval ::strict {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict::$command
    interp alias {} ::$command {} strict_query $command
  }
  set failed [catch {read_sdc $::env(FLOW_DIR)/sdc/$::level.sdc} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::strict::$command ::$command
  }
  if {$failed} { error "SDC: $message" }
}

proc unconstrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set pins {}
  set listing 0
  foreach line [split $text \n] {
    if {[string match "*nconstrained endpoint*" $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {$listing && [string trim $line] ne ""} {
      set listing 0
    }
  }
  return $pins
}

proc check_constraints {} {
  set pins [unconstrained_endpoints]
  if {[llength $pins]} {
    foreach pin [lrange $pins 0 19] { puts "unconstrained: $pin" }
    error "[llength $pins] unconstrained endpoints"
  }
}

# MACRO LEGALITY
proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc check_macros {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { error "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
          [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          error "macro $name overlaps $other"
        }
      }
    }
    lappend boxes $name $box
  }
}

# SUPPLY CONNECTIONS
# Every supply pin must sit on a supply net, and every macro or block must
# touch the grid of each net through a via or a strap over its pins.
proc check_supply {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {!([[$iterm getMTerm] getSigType] in {POWER GROUND})} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    set result [check_power_grid -net $net]
    if {$result ne "" && !$result} { error "$net grid is not connected to every instance" }
  }
}

# Free area is the core less the macros and their halos, taken as a union
# because back-to-back macros share a halo.
proc util_percent {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0.0
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend boxes [keepout_box $inst $core]
    } else {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free [expr {double([$core dx]) * [$core dy] - [union_area $boxes]}]
  return [expr {100.0 * $cells / $free}]
}

proc keepout_box {inst core} {
  set box [$inst getBBox]
  set halo [dbu $::macro_halo]
  return [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
    }
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + double($x1 - $x0) * $covered}]
  }
  return $area
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
