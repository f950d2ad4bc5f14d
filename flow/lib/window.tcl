# PATH WINDOWS: ONE SESSION OF THE SWAP SEARCH
# One mode at one corner, timed as sign-off times a layout: the corner's
# views alone, the routed level's extracted parasitics, then the SDC with
# the mode's variable and propagated clocks, and the parasitics read again
# after it. The port budgets count from
# the register nearest the mean clock arrival of this corner only, which a
# session with several corners can't give (see flow/lib/window.py).
# Env: LEVEL, BUILD, WINDOW_STAGE (a stage with a SPEF of the same name),
# WINDOW_CORNER, WINDOW_MODE, WINDOW_TASK (survey, enumerate or verify),
# WINDOW_SWAPS (a list to apply first, optional), WINDOW_IN and WINDOW_OUT.
source $::env(FLOW_DIR)/lib/common.tcl

set stage $::env(WINDOW_STAGE)
set corner $::env(WINDOW_CORNER)
set mode $::env(WINDOW_MODE)
set task $::env(WINDOW_TASK)
set ::corners [list $corner]
read_timing
read_db $build/$stage.odb
read_spef $build/$stage.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_constraints
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Read again once the SDC has set the loads, which nets that the SDC's
# arrival query has reduced would otherwise not take.
read_spef $build/$stage.spef
set_cell_choice

# FLAVOURS
# The kit's R, L and SL flavours of a cell share its footprint and pins, so
# a swap moves nothing and keeps every wire. Sequential cells, clock gates
# and taps keep their flavour, as the flow's cell choice has it.
proc flavours {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> stem]} { return {} }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} $stem]} { return {} }
  set found {}
  foreach vt {R L SL} {
    set cell [get_lib_cells -quiet */${stem}_ASAP7_75t_$vt]
    if {![llength $cell] || [get_property [lindex $cell 0] dont_use]} continue
    lappend found ${stem}_ASAP7_75t_$vt
  }
  return [expr {[llength $found] > 1 ? $found : {}}]
}

proc swap {name master} {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} { set cell [get_cells -quiet [string map {"\\" ""} $name]] }
  if {[llength $cell] != 1} { error "window: no single instance $name" }
  if {[get_property $cell ref_name] ne $master} { replace_cell $cell $master }
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || $value > 1e6} { return 1e6 }
  return $value
}

proc out_line {handle args} { puts $handle [join $args \t] }

# The search's own list so far, applied before anything is timed.
if {[info exists ::env(WINDOW_SWAPS)] && [file exists $::env(WINDOW_SWAPS)]} {
  source $::env(WINDOW_SWAPS)
  foreach {name master} $swaps { swap $name $master }
}

set out [open $::env(WINDOW_OUT) w]

if {$task eq "survey"} {
  # Each endpoint under the trigger, with the cells of its worst path that
  # have other flavours, from the endpoint back.
  set trigger $::env(WINDOW_TRIGGER)
  foreach side {min max} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -slack_max $trigger] {
      set end [get_full_name [get_property $path endpoint]]
      set cells {}
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {$name in $cells || ![llength [flavours [get_property $cell ref_name]]]} continue
        lappend cells $name
      }
      out_line $out $side [format %.3f [get_property $path slack]] $end {*}$cells
    }
  }
} elseif {$task eq "enumerate"} {
  # Every flavour of every cell of a group, with the worst setup and hold
  # slack over the endpoints that the group's cells reach.
  set handle [open $::env(WINDOW_IN)]
  set groups [split [string trim [read $handle]] \n]
  close $handle
  foreach line $groups {
    set cells [lassign [split $line \t] id]
    set ends {}
    set choices {}
    set original {}
    foreach name $cells {
      set cell [get_cells $name]
      lappend original [get_property $cell ref_name]
      lappend choices [flavours [get_property $cell ref_name]]
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] { dict set ends [get_full_name $end] $end }
      }
    }
    out_line $out current $id {*}$original
    out_line $out ends $id [dict size $ends]
    set combos {{}}
    foreach options $choices {
      set next {}
      foreach combo $combos { foreach option $options { lappend next [concat $combo [list $option]] } }
      set combos $next
    }
    foreach combo $combos {
      foreach name $cells master $combo { swap $name $master }
      set setup 1e6
      set hold 1e6
      dict for {name pin} $ends {
        set setup [expr {min($setup, [slack $pin max])}]
        set hold [expr {min($hold, [slack $pin min])}]
      }
      out_line $out $id [format %.3f $setup] [format %.3f $hold] {*}$combo
    }
    foreach name $cells master $original { swap $name $master }
  }
} elseif {$task eq "verify"} {
  foreach side {max min} {
    set worst 1e6
    set count 0
    set end ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
      incr count
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {!$count} {
      set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
      if {$path ne ""} {
        set worst [get_property $path slack]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    out_line $out $side [format %.3f $worst] $count $end
  }
} else {
  error "window: no task $task"
}
close $out
