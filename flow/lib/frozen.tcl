# BASE LAYOUT
set base_dir $::env(FROZEN_BUILD)/$level
set base_db [odb::dbDatabase_create]
if {[file exists $base_dir/final.odb]} {
  odb::read_db $base_db $base_dir/final.odb
} elseif {[file exists $base_dir/final.def]} {
  # A DEF brings no views, so the base is read with those of the design.
  odb::read_lef $base_db $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::vts {
    odb::read_lef $base_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_lef $base_db $platform/lef/fakeram7_256x34.lef
  foreach name $::blocks {
    odb::read_lef $base_db $::env(BUILD_ROOT)/$name/abstract/$name.lef
  }
  odb::read_def [$base_db getTech] $base_dir/final.def
} else {
  error "$base_dir holds neither final.odb nor final.def"
}
set base [[$base_db getChip] getBlock]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$base getName] ne $level} { error "$base_dir holds [$base getName], not $level" }
if {[$base getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} { error "the base has other database units" }

proc compare_frozen {what design base} {
  set problems {}
  dict for {key value} $design {
    if {![dict exists $base $key]} {
      lappend problems "$what $key is missing from the base"
    } elseif {[dict get $base $key] ne $value} {
      lappend problems "$what $key differs: [string range $value 0 80] here, [string range [dict get $base $key] 0 80] in the base"
    }
  }
  foreach key [dict keys $base] {
    if {![dict exists $design $key]} { lappend problems "$what $key of the base is missing from the design" }
  }
  foreach problem [lrange $problems 0 19] {
    puts "frozen: $problem"
  }
  if {[llength $problems]} { error "[llength $problems] differences from the base in $what" }
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE AND ROWS
initialize_floorplan -site asap7sc7p5t \
  -die_area [lmap value [box_list [$base getDieArea]] {um $value}] \
  -core_area [lmap value [box_list [$base getCoreArea]] {um $value}]
compare_frozen outline [dict create die [box_list [$block getDieArea]] core [box_list [$block getCoreArea]]] \
  [dict create die [box_list [$base getDieArea]] core [box_list [$base getCoreArea]]]

# The tap step, which comes later, cuts the rows round the macros, so each
# of the base's rows must lie on the sites of a row here.
proc row_lines {block} {
  set lines {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
    dict lappend lines $y [list $x $end [$row getOrient] [[$row getSite] getName] [$row getSpacing]]
  }
  return $lines
}
set design_rows [row_lines $block]
set base_rows [row_lines $base]
compare_frozen "row at y" [dict map {y pieces} $design_rows {list}] [dict map {y pieces} $base_rows {list}]
set misplaced 0
dict for {y pieces} $base_rows {
  lassign [lindex [dict get $design_rows $y] 0] start end orient site spacing
  foreach piece $pieces {
    lassign $piece piece_start piece_end piece_orient piece_site piece_spacing
    if {$piece_orient ne $orient || $piece_site ne $site || $piece_spacing != $spacing ||
        $piece_start < $start || $piece_end > $end || ($piece_start - $start) % $spacing} {
      if {$misplaced < 20} { puts "frozen: base row $piece at y $y is off the row $start $end $orient $site" }
      incr misplaced
    }
  }
}
if {$misplaced} { error "$misplaced rows of the base are off the rows here" }

# TRACKS
source $platform/openRoad/make_tracks.tcl

proc track_grids {block} {
  set grids {}
  foreach grid [$block getTrackGrids] {
    dict set grids [[$grid getTechLayer] getName] [list [$grid getGridX] [$grid getGridY]]
  }
  return $grids
}
compare_frozen tracks [track_grids $block] [track_grids $base]

# MACROS
proc macro_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set masters [$inst getName] [[$inst getMaster] getName] }
  }
  return $masters
}
compare_frozen macro [macro_masters $block] [macro_masters $base]

foreach inst [block_instances] {
  set twin [$base findInst [$inst getName]]
  $inst setOrient [$twin getOrient]
  $inst setLocation {*}[$twin getLocation]
  $inst setPlacementStatus [$twin getPlacementStatus]
}

proc macro_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [$inst getOrient] [box_list [$inst getBBox]] [$inst getPlacementStatus]]
    }
  }
  return $places
}
compare_frozen "macro placement" [macro_places $block] [macro_places $base]

# PINS
# Supply pins come with the grid in the next stage.
proc signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { dict set ports [$bterm getName] [$bterm getIoType] }
  }
  return $ports
}
compare_frozen port [signal_ports $block] [signal_ports $base]
set unplaced {}
foreach name [dict keys [signal_ports $base]] {
  if {![llength [[$base findBTerm $name] getBPins]]} { lappend unplaced $name }
}
if {[llength $unplaced]} { error "[llength $unplaced] ports have no pin in the base, such as [lrange $unplaced 0 4]" }

foreach name [dict keys [signal_ports $block]] {
  set bterm [$block findBTerm $name]
  foreach base_pin [[$base findBTerm $name] getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      odb::dbBox_create $pin [$tech findLayer [[$box getTechLayer] getName]] {*}[box_list $box]
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
  }
}

proc pin_shapes {block} {
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach pin [$bterm getBPins] {
      set boxes [lmap box [$pin getBoxes] {list [[$box getTechLayer] getName] {*}[box_list $box]}]
      lappend pins [list [$pin getPlacementStatus] [lsort $boxes]]
    }
    dict set shapes [$bterm getName] [lsort $pins]
  }
  return $shapes
}
compare_frozen pin [pin_shapes $block] [pin_shapes $base]
# PLACEMENT BLOCKAGES
# The top's plan keeps logic out of the channels between the north and
# south lane pairs with soft blockages. The shuffle revision's top first
# came without them: the placer put the scoreboard into the west channel,
# 80 um from the issue registers in the south strip, and the global route
# read -525.3 ps on check_reg[13] into u_issue.blocked.
proc blockages {block} {
  set found {}
  foreach blockage [$block getBlockages] {
    lappend found [list {*}[box_list [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  return [lsort $found]
}
foreach blockage [$base getBlockages] {
  set copy [odb::dbBlockage_create $block {*}[box_list [$blockage getBBox]]]
  if {[$blockage isSoft]} { $copy setSoft }
  $copy setMaxDensity [$blockage getMaxDensity]
}
if {[blockages $block] ne [blockages $base]} {
  error "placement blockages differ from the base: [blockages $block] here, [blockages $base] in the base"
}

puts "frozen: outline, rows, tracks, [dict size [macro_masters $block]] macros, [dict size [signal_ports $block]] pins and [llength [blockages $block]] placement blockages as in $base_dir"

# A revision can keep its logic out of more of the level than the base did,
# in flow/LEVEL/revision.tcl, which only a revision's patches add. Its
# blockages guide the placer only: outline, macros and pins stay the base's.
if {[file exists $flow/$level/revision.tcl]} {
  source $flow/$level/revision.tcl
}
odb::dbDatabase_destroy $base_db
