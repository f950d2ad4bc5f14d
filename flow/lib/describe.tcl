source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/pins.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

# FLOORPLAN FACTS
# What scripts/check_floorplan.py holds to the plan, read from a stage's
# database and written as JSON.
set stage $::env(STAGE)
load_stage $stage
set block [ord::get_db_block]

# Names lose the escapes that the database keeps on bus brackets.
proc json_string {text} {
  return "\"[string map {\\ "" \" \\\" \n \\n} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]:$value"
  }
  return "{[join $fields ,]}"
}

proc box_um {box} {
  return [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}

# MACROS AND KEEP-OUTS
set core [$block getCoreArea]
set macros {}
set keepouts {}
foreach inst [block_instances] {
  lappend macros [json_object [list name [json_string [$inst getName]] master [json_string [[$inst getMaster] getName]] \
    box [box_um [$inst getBBox]] orient [json_string [$inst getOrient]] fixed [expr {[$inst isFixed] ? "true" : "false"}]]]
  lappend keepouts [list [$inst getName] [keepout_box $inst $core]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach item $keepouts {
    lassign $item name keepout
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [json_string "[$inst getName] in the keep-out of $name"]
    }
  }
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set box [json_list {}]
  foreach bpin [$bterm getBPins] {
    set box [box_um [$bpin getBBox]]
  }
  lappend pins [json_object [list name [json_string [$bterm getName]] signal [json_string [$bterm getSigType]] \
    edge [json_string [pin_edge $bterm]] box $box layers [json_list [lmap layer [lsort -unique $layers] {json_string $layer}]]]]
}

# WIRING LAYERS
set wire_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { lappend wire_layers [[$shape getTechLayer] getName] }
    }
  }
}

# SCAN CHAINS
# Traced from each scan input through SI and QN to a scan output, across
# the buffers and inverters that port buffering and repair put in between.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

# The scan input and scan output port reached from a net.
proc chain_step {net} {
  set work [list $net]
  set next ""
  set port ""
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend work [$out getNet] }
        }
      }
    }
  }
  return [list $next $port]
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm D] eq "NULL"} continue
  if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst } else { lappend plain [$inst getName] }
}
set stages [lmap inst [first_stages $flops] {$inst getName}]
set chains {}
set on_chain 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set members {}
  set clocks {}
  set end ""
  while {[llength $members] <= [llength $flops]} {
    lassign [chain_step $net] next port
    if {$port ne ""} { set end $port }
    if {$next eq ""} break
    lappend members [$next getName]
    lappend clocks [flop_clock $next]
    set net [[$next findITerm QN] getNet]
  }
  incr on_chain [llength $members]
  set last [lindex $members end]
  lappend chains [json_object [list index $index length [llength $members] output [json_string $end] \
    clocks [json_list [lmap clock [lsort -unique $clocks] {json_string $clock}]] \
    last [json_string $last] last_is_first_stage [expr {$last ne "" && $last in $stages ? "true" : "false"}]]]
}

set report [json_object [list \
  level [json_string $level] stage [json_string $stage] \
  die [box_um [$block getDieArea]] core [box_um $core] \
  utilization [format %.2f [util_percent]] \
  macros [json_list $macros] keepout_intruders [json_list $intruders] \
  pins [json_list $pins] supply_layers [json_list [lmap layer [lsort -unique $wire_layers] {json_string $layer}]] \
  routing_layers [json_list [list [json_string $min_layer] [json_string $max_layer]]] \
  scan_flops [llength $flops] plain_flops [json_list [lmap name $plain {json_string $name}]] \
  flops_on_chains $on_chain chains [json_list $chains] \
  first_stages [json_list [lmap name $stages {json_string $name}]]]]
set handle [open $build/$stage.json w]
puts $handle $report
close $handle
puts "wrote $build/$stage.json"
