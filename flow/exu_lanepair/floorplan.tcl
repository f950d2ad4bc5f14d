# MACROS
# Four back-to-back pairs along the north edge, one pair a bank. The left
# macro keeps its pins on the west side and the right one is mirrored, so
# both face the logic in the gaps between the pairs.
set by_name {}
foreach inst [block_instances] {
  dict set by_name [$inst getName] $inst
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
if {[llength $macros] != 8} { error "expected 8 macros, found [llength $macros]" }
set ram_w [um [[[lindex $macros 0] getMaster] getWidth]]
set ram_h [um [[[lindex $macros 0] getMaster] getHeight]]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set gap [expr {($core_x1 - $core_x0 - 8 * $ram_w) / 5.0}]
# place_macro puts each macro where its M4 pins fall on the tracks, at the
# nearest step of 0.048 um, so the row is offered one step low. Off-track
# pins stopped the detailed router (DRT-0255 on addr_in[2]).
set ram_y [expr {$core_y1 - $ram_h - 0.048}]
foreach {left right} $macros pair {0 1 2 3} {
  set x [expr {$core_x0 + $gap + $pair * (2 * $ram_w + $gap)}]
  place_macro -macro_name [$left getName] -location [list [snap $x 0.001] $ram_y] -orientation R0
  place_macro -macro_name [$right getName] -location [list [snap [expr {$x + $ram_w}] 0.001] $ram_y] -orientation MY
}

# PINS
# The check bus leaves on the inner edge, M4 and M6 in turn. Everything from
# the top comes in on the south edge, with the clock near its centre.
place_edge_pins [check_bus_pins ""] $check_bus_edge $check_bus_layers [expr {$block_inset + 0.5}] [expr {$lp_h - $block_inset - 0.5}]

set check_bus [check_bus_pins ""]
set loads [port_names lw_data*]
set stores [port_names st_out_data*]
set west_half [port_names {rd_* ex_* rw_* clr_* lanepair_id* rst_n scan_*}]
set east_half {}
foreach name [port_names *] {
  if {$name ni $check_bus && $name ni $loads && $name ni $stores && $name ni $west_half && $name ne "clk"} {
    lappend east_half $name
  }
}
foreach load $loads store $stores {
  lappend east_half $load $store
}
place_edge_pins [concat $west_half clk $east_half] $top_bus_edge $top_bus_layers 2.0 [expr {$lp_w - 2.0}]
