# Threshold swaps for a level's last hold misses, on the timing of one
# sign-off session: openroad -exit scripts/threshold_swaps.tcl, with
# TIMING set to a corner's folder of a sign-off run (its sta.tcl names the
# layout, parasitics, libraries and SDC). Without SWAPS it proposes swaps:
# on each path that holds less than MARGIN ps (default 0.5), the fastest
# buffer of the data path goes one flavour slower, one path at a time. With
# SWAPS naming a flow/LEVEL/swaps.tcl, it applies that list and reports the
# worst slacks, which is how a list is judged at the other corners and in
# the other mode. The kit's flavours share their footprint, so the
# parasitics stay valid.

# SIGN-OFF SESSION
namespace eval ::so {}
set handle [open $::env(TIMING)/sta.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) } $line]} { eval $line }
}
close $handle
foreach name {odb libs spef sdc vars root helper} {
  if {![info exists ::so::$name]} { error "no ::so::$name in $::env(TIMING)/sta.tcl" }
}
foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
dict for {name value} $::so::vars { set ::$name $value; set ::env($name) $value }
cd $::so::root
foreach file $::so::sdc { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

# APPLY A LIST
if {[info exists ::env(SWAPS)]} {
  source $::env(SWAPS)
  foreach {name master} $swaps {
    set cells [get_cells -quiet [string map {"\\" ""} $name]]
    if {![llength $cells]} { error "no instance $name" }
    replace_cell $cells $master
  }
  puts "applied [expr {[llength $swaps] / 2}] swaps"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  exit
}

# PROPOSE HOLD SWAPS
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.5}]
proc slower {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} { return "" }
  set next [dict get {SL L L R R ""} $flavour]
  return [expr {$next eq "" ? "" : "${base}_ASAP7_75t_$next"}]
}
set rank {SL 0 L 1 R 2}
set swaps {}
for {set round 0} {$round < 100} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -slack_max $margin] 0]
  if {$path eq ""} break
  set best ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master]} continue
    set next [slower $master]
    if {$next eq ""} continue
    set flavour [dict get $rank [regsub {.*_} $master {}]]
    if {$best eq "" || $flavour < [lindex $best 2]} { set best [list $cell $next $flavour $master] }
  }
  set end [get_full_name [get_property $path endpoint]]
  if {$best eq ""} { error "no buffer left to slow down on the path to $end" }
  lassign $best cell next flavour master
  replace_cell $cell $next
  dict set swaps [get_full_name $cell] $next
  puts [format "%s %.2f ps: %s %s -> %s" $end [get_property $path slack] [get_full_name $cell] $master $next]
}
puts "set swaps {"
dict for {name master} $swaps { puts [format "  %-15s %s" $name $master] }
puts "}"
report_worst_slack -min
