source $::env(FLOW_DIR)/lib/common.tcl

set stage $::env(FACTS_STAGE)
set database $build/$stage.odb
set output $::env(FACTS)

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

proc write_json {pairs} {
  set handle [open $::output w]
  puts $handle [json_object $pairs]
  close $handle
  puts "wrote $::output"
}

if {![file exists $database]} { error "missing $database" }

# CLOCK SLEW
# A session of its own for each mode and corner, run only where an SDC
# limits the clock slew.
if {[info exists ::env(FACTS_MODE)]} {
  set ::corners [list $::env(FACTS_CORNER)]
  set ::SIGNOFF_MODE $::env(FACTS_MODE)
  set ::clock_tree_built 1
  read_physical
  read_timing
  read_db $database
  read_constraints
  set spef $build/final.spef
  if {[file exists $spef]} {
    read_spef $spef
    set parasitics [json_string $spef]
  } else {
    set parasitics null
  }
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    lappend slews [json_list [list [json_string [get_full_name $pin]] [format %.1f [get_property $pin slew_max]]]]
  }
  write_json [list level [json_string $level] database [json_string $database] \
    mode [json_string $::SIGNOFF_MODE] corner [json_string [lindex $::corners 0]] \
    parasitics $parasitics slews [json_list $slews]]
  exit
}

read_physical
read_db $database
set block [ord::get_db_block]

# THRESHOLD MIX
# Standard cells only: macros, fill, decaps and taps are left out, and so
# is a cell of no known threshold flavour, which is listed instead.
set counts {R 0 L 0 SL 0}
set excluded {macros 0 fill 0 taps 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    dict incr excluded taps
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr unknown $name
  }
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_log $build/2_floorplan.log
set utilization null
if {[file exists $floorplan_log]} {
  set handle [open $floorplan_log]
  foreach line [split [read $handle] \n] {
    regexp {utilization at floorplan: ([0-9.]+)%} $line -> utilization
  }
  close $handle
}

# BLOCKS
proc box_um {box} {
  return [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}

set blocks {}
foreach inst [block_instances] {
  lappend blocks [json_object [list name [json_string [$inst getName]] \
    master [json_string [[$inst getMaster] getName]] box [box_um [$inst getBBox]]]]
}

write_json [list level [json_string $level] database [json_string $database] \
  cells [json_object [concat {*}[lmap {vt count} $counts {list $vt $count}]]] \
  excluded [json_object [concat {*}[lmap {kind count} $excluded {list $kind $count}]]] \
  unknown_cells [json_object $unknown] \
  floorplan_log [json_string $floorplan_log] floorplan_utilization $utilization \
  blocks [json_list $blocks]]
