source $::env(FLOW_DIR)/lib/common.tcl

# Bus bits keep plain brackets in the views, so that the top links them to
# the partition's buses.
proc unescape_buses {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set handle [open $file w]
  puts -nonewline $handle [string map {"\\[" "[" "\\]" "]"} $text]
  close $handle
}

# The obstructions cover the whole outline on every layer that the partition
# uses. Drawn to the extent of its shapes, they changed with the detailed
# route and the ECO, so that a top placed on an earlier view no longer
# matched the final one.
proc cover_outline {file} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set box [format "%g %g %g %g" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set inside 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {$inside && [regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "${indent}RECT  $box ;"
    }
    lappend out $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
}

# One view a session. The SDC leaves the driving cell off the clock in a
# session that writes a timing view, so that its delay is not folded into
# every arc of the view.
set ::timing_view 1
set source $::env(SOURCE)
if {$::env(VIEW) eq "lef"} {
  read_db $build/$source.odb
  set view $build/abstract/$level.lef
  write_abstract_lef -bloat_occupied_layers $view
  cover_outline $view
} else {
  load_stage $source
  set corner [lindex $corners 0]
  if {$source in {final 8_route}} {
    read_spef $build/$source.spef
  } elseif {$source eq "7_groute"} {
    set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set view $build/abstract/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $view

  # MEAN CLOCK ARRIVAL
  # The top balances its registers to each partition's mean register clock
  # arrival (DR-14). The view's clock tree path arcs give only the earliest
  # and the latest sink, SRAMs included, so the mean is written beside it.
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} { error "no register clock pins in $level" }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open $build/abstract/${level}_$corner.clock w]
  puts $handle [format "mean %.1f min %.1f max %.1f registers %d" $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $handle
}
unescape_buses $view
