source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow/$level/clock.tcl
source $flow/lib/pin_access.tcl

# ROUNDS
# The first round repairs the detailed route. The second repairs the first
# round's result on its own extraction, where the nets that the first round
# added are no longer placement estimates. It leaves the chain ends and the
# clock leaves as the first round made them. A third round repairs the
# second one's result only where it misses on its own extraction, since a
# round judges its own sizing and splits on placement estimates. On the
# shuffle revision's lane pair the second round sized up op_data[94]_reg,
# whose scan input loads the net of the output op_data[93], and read
# +10.4 ps there; the routed net came to -14.4 ps.
set source $::env(ECO_FROM)
set stage $::env(ECO_TO)
set first_round [expr {$source eq "8_route"}]
set last_round [expr {$source eq "10_eco"}]

load_stage $source
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
if {[llength [info procs set_route_keepouts]]} { set_route_keepouts }
file mkdir $build/reports

# EXTRACTED TIMING
# Nets that the repair changes are estimated from placement; every other net
# keeps its extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$source.spef
}

# The port budgets count from a reference register at the mean clock
# arrival, which the SDC picks when it is read. It is read again on the
# extracted parasitics. Read before them, it took a register about 70 ps
# later than the leaves' mean on lp-route-6's global route.
read_constraints

# PARTITION CAPTURES
# A partition's timing view gives each input's setup check as one value,
# taken at the sharp edge of the SDC's driving cell, so the slew that the
# top brings to the pin does not count. On top-route-6 the flat timing read
# rd_mask[9] into g_lp[2] 8.9 ps short where the top passed it by 21.7 ps
# on the view: at 97.5 ps of slew on the pin, the partition's input and hold
# buffers took 30.6 ps more than the view holds. Setup repair here therefore
# sees the partitions' clock pins with a margin on top of the clock's
# uncertainty. Sign-off and the flat timing keep the SDC as it is.
set block_capture_margin 35
proc block_capture_uncertainty {} {
  if {![llength $::blocks]} return
  set handle [open $::env(FLOW_DIR)/sdc/$::level.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks \{?clk\M} $text -> base]} {
    error "ECO: no setup uncertainty of clk in the SDC"
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {![llength $pin]} { error "ECO: no clock pin on [$inst getName]" }
    lappend pins {*}$pin
  }
  set_clock_uncertainty -setup [expr {$base + $::block_capture_margin}] $pins
  puts [format "ECO: setup uncertainty %g ps at %d partition clock pins" \
    [expr {$base + $::block_capture_margin}] [llength $pins]]
}
block_capture_uncertainty
report_stage ${stage}_before

proc worst {side} {
  set slack 1.0
  foreach corner $::corners {
    set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $slack
}

# SLEW REPAIR
# Timing repair does not look at slew. A driver whose routed net is over
# the limit is sized up within its family and threshold, which changes no
# connection.
proc slew_violators {} {
  set file [file tempfile path]
  close $file
  report_check_types -max_slew -violators > $path
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  close $handle
  file delete $path
  return [lsort -unique $pins]
}

proc size_up_drivers {pins} {
  set sized {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "slew repair: no pin $name"
    }
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {$inst_name in $sized} continue
      set cell [get_property $inst ref_name]
      if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $cell -> base drive suffix vt]} continue
      set best {}
      set best_drive 1000
      foreach lib_cell [get_lib_cells -quiet "*/${base}x*_ASAP7_75t_$vt"] {
        set other [get_name $lib_cell]
        if {![regexp "^${base}x(\\d+)(f?)_ASAP7_75t_$vt\$" $other -> other_drive]} continue
        if {[get_property $lib_cell dont_use]} continue
        if {$other_drive > $drive && $other_drive < $best_drive} {
          set best $other
          set best_drive $other_drive
        }
      }
      if {$best eq ""} continue
      replace_cell $inst_name $best
      lappend sized $inst_name
      lappend ::slew_sized $inst_name
      puts "slew repair: $inst_name $cell -> $best"
    }
  }
  return [llength $sized]
}

# A net that is still over the limit after sizing gets a buffer of the
# driver's kind, at least a BUFx12f. It takes the half of the loads
# farthest from the driver, or all of them on a net of fewer than four
# loads, and sits at their centre, or halfway to it on such a net. On
# lp-route-7's second round, scan enable nets of 108 loads behind a BUFx24
# came to 352 ps at FF after the route.
# On a net of few loads the buffer goes halfway along the wire. On the top
# the halfway place often lies over a partition, and the legalizer then put
# the buffer wherever the nearest row was: on top-route-6, st_out_data[67]'s
# buffer landed in the south strip next to its loads, 86 um from g_lp[2]'s
# pin, and the pin's net came to 354.5 ps. The buffer therefore takes the
# point nearest halfway, along either L-shaped path from the driver to the
# loads, that lies clear of every partition. The partitions keep the
# halfway place, as their layouts were made with it.
# Where both L-shaped paths cross a partition, the wire has to go round it,
# and the point nearest halfway along them that lies clear of every
# partition can sit at one end of the real wire. On top-shuffle-3's second
# round, st_out_data[67]'s first split buffer stood in the channel south of
# g_lp[2], 80 um above its load in the south strip, with g_lp[3] between
# them: the second split buffer went next to the load, and the net between
# the two, routed 160 um round g_lp[3], came to 349 ps in sign-off. With
# split_on_clear_path set, the buffer goes halfway along the shortest path,
# on a 1 um grid, that keeps clear of every partition. The revision's top
# was the first made with it (top-shuffle-5); the base's top-route-7 was
# made without it. Both revisions take it now.
set split_on_clear_path 1

proc clear_path_midpoint {dx dy lx ly boxes core} {
  set step [dbu 1.0]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set nx [expr {([$core xMax] - $x0) / $step}]
  set ny [expr {([$core yMax] - $y0) / $step}]
  set free [lrepeat [expr {$nx * $ny}] 1]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set i1 [expr {max(0, int(ceil(double($x1 - $x0) / $step - 0.5)))}]
    set i2 [expr {min($nx - 1, int(floor(double($x2 - $x0) / $step - 0.5)))}]
    set j1 [expr {max(0, int(ceil(double($y1 - $y0) / $step - 0.5)))}]
    set j2 [expr {min($ny - 1, int(floor(double($y2 - $y0) / $step - 0.5)))}]
    for {set j $j1} {$j <= $j2} {incr j} {
      for {set i $i1} {$i <= $i2} {incr i} { lset free [expr {$j * $nx + $i}] 0 }
    }
  }
  # Each end moves to the nearest free cell: a partition's pin lies on its
  # edge, inside the clearance.
  set ends {}
  foreach {px py} [list $dx $dy $lx $ly] {
    set ci [expr {min($nx - 1, max(0, int(($px - $x0) / $step)))}]
    set cj [expr {min($ny - 1, max(0, int(($py - $y0) / $step)))}]
    set found -1
    for {set r 0} {$r < 20 && $found < 0} {incr r} {
      for {set j [expr {$cj - $r}]} {$j <= $cj + $r && $found < 0} {incr j} {
        for {set i [expr {$ci - $r}]} {$i <= $ci + $r} {incr i} {
          if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} continue
          if {[lindex $free [expr {$j * $nx + $i}]]} { set found [expr {$j * $nx + $i}]; break }
        }
      }
    }
    if {$found < 0} { return {} }
    lappend ends $found
  }
  lassign $ends start goal
  set parent [lrepeat [expr {$nx * $ny}] -1]
  lset parent $start $start
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell == $goal} break
    set i [expr {$cell % $nx}]
    set j [expr {$cell / $nx}]
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $nx || $nj >= $ny} continue
      set next [expr {$nj * $nx + $ni}]
      if {![lindex $free $next] || [lindex $parent $next] >= 0} continue
      lset parent $next $cell
      lappend queue $next
    }
  }
  if {[lindex $parent $goal] < 0} { return {} }
  set path [list $goal]
  set cell $goal
  while {$cell != $start} {
    set cell [lindex $parent $cell]
    lappend path $cell
  }
  set middle [lindex $path [expr {[llength $path] / 2}]]
  return [list [expr {$x0 + ($middle % $nx + 0.5) * $step}] [expr {$y0 + ($middle / $nx + 0.5) * $step}] \
    [expr {([llength $path] - 1) * $step}]]
}

proc split_point {dx dy lx ly} {
  set block [ord::get_db_block]
  set clear [dbu 2.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
  set core [$block getCoreArea]
  if {$::split_on_clear_path} {
    set point [clear_path_midpoint $dx $dy $lx $ly $boxes $core]
    if {[llength $point]} {
      lassign $point x y length
      puts [format "ECO: split point (%.1f, %.1f), halfway along a clear path of %.0f um" [um $x] [um $y] [um $length]]
      return [list $x $y]
    }
    puts "ECO: no clear path; the split point stays on the L-shaped paths"
  }
  set total [expr {abs($lx - $dx) + abs($ly - $dy)}]
  set step [dbu 0.5]
  set best {}
  set best_off 1e30
  foreach corner [list [list $lx $dy] [list $dx $ly]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $dx) + abs($cy - $dy)}]
    for {set d 0} {$d <= $total} {incr d $step} {
      if {$d <= $first} {
        set f [expr {$first ? double($d) / $first : 0.0}]
        set x [expr {$dx + ($cx - $dx) * $f}]
        set y [expr {$dy + ($cy - $dy) * $f}]
      } else {
        set rest [expr {$total - $first}]
        set f [expr {$rest ? double($d - $first) / $rest : 0.0}]
        set x [expr {$cx + ($lx - $cx) * $f}]
        set y [expr {$cy + ($ly - $cy) * $f}]
      }
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      set inside 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set inside 1; break }
      }
      if {$inside} continue
      set off [expr {abs($d - $total / 2.0)}]
      if {$off < $best_off} {
        set best_off $off
        set best [list $x $y]
      }
    }
  }
  if {![llength $best]} { return [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] }
  return $best
}

proc split_slow_nets {pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  # Slack is read as in the functional mode: the flow's SDC times the scan
  # enable at the functional period, which only shift mode does, at 100 MHz.
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} { set_case_analysis 0 $scan_enable }
  set touched {}
  set index 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    if {[$master isBlock] || ![regexp {^BUFx(\d+)} [$master getName] -> drive] || $drive < 12} {
      set vt [expr {[$master isBlock] ? "R" : [regsub {.*_} [$master getName] {}]}]
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
    }
    lassign [$driver getAvgXY] ok dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    if {![llength $loads]} continue
    set loads [lsort -real -decreasing -index 0 $loads]
    set few [expr {[llength $loads] < 4}]
    # On the top, a net whose nearest load lies more than 50 um from its
    # driver is a long wire to a far group of loads: a buffer at the group's
    # centre would leave that wire as it was. In the clean make signoff's
    # base top, st_out_data[75] ran 100 um from g_lp[2]'s pin to four loads
    # in the south strip; the second round put two of them behind a buffer
    # beside them, and the pin's net read 372 ps in sign-off. Such a net is
    # taken as one of few loads: all of them behind the buffer, halfway.
    if {!$few && [llength $::blocks] && [lindex $loads end 0] > [dbu 50.0]} {
      puts [format "ECO: %s has every load at least %.0f um from its driver" $name [um [lindex $loads end 0]]]
      set few 1
    }
    if {!$few} { set loads [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] }

    # The buffer delays the loads that it takes, so they need setup slack.
    set tight 0
    foreach load $loads {
      set iterm [lindex $load 1]
      set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < 40.0} { set tight 1 }
    }
    if {$tight} {
      puts "ECO: $name keeps its loads, which have less than 40 ps of setup slack"
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      set x [expr {$x + [lindex $load 2]}]
      set y [expr {$y + [lindex $load 3]}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    if {$few && [llength $::blocks]} {
      lassign [split_point $dx $dy $x $y] x y
    } elseif {$few} {
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    incr index
    set buffer [odb::dbInst_create $block $master eco_split_${::stage}_$index]
    set split [odb::dbNet_create $block eco_split_net_${::stage}_$index]
    foreach load $loads {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $split
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set site [[lindex [$block getRows] 0] getSite]
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $buffer setPlacementStatus PLACED
    lappend touched $net $split
    puts [format "ECO: %s split, %d loads behind %s" $name [llength $loads] [$master getName]]
  }
  if {[llength $scan_enable]} { unset_case_analysis $scan_enable }
  return $touched
}

# SCAN CHAIN ENDS
# Placement walks each chain up its stripe from the south edge, so its last
# flop lies at the stripe's north end, while scan_out leaves on the south
# edge. In lp-route-7 that left scan_out[2] 35 ps short of its 267 ps share.
# Where the last flop is far from its pin, the chain's flop nearest the pin
# is moved to the end of the chain, and the buffers that carried the old end
# to the pin are taken out, all but the port buffer.
proc chain_driver {net} {
  # The flop behind a net, through buffers: {flop buffers}.
  set buffers {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return [list $inst $buffers] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
}

proc reorder_chain_ends {limit} {
  set block [ord::get_db_block]
  set touched {}
  set far_ends {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    lassign [chain_driver [$bterm getNet]] last buffers
    if {$last eq ""} continue
    lassign [$bterm getFirstPinLocation] ok px py
    lassign [[$last findITerm QN] getAvgXY] ok x y
    if {abs($x - $px) + abs($y - $py) < [dbu $limit]} continue
    lappend far_ends $bterm
    if {[llength $buffers] < 2} continue
    set port_buffer [lindex $buffers 0]
    set dropped [lrange $buffers 1 end]

    # Walk the chain back from its end.
    set chain [list $last]
    set flop $last
    while {1} {
      set net [[$flop findITerm SI] getNet]
      if {$net eq "NULL"} break
      lassign [chain_driver $net] previous
      if {$previous eq ""} break
      set chain [linsert $chain 0 $previous]
      set flop $previous
    }
    set best ""
    set best_d 1e30
    foreach flop [lrange $chain 1 end-1] {
      if {[string match *sync* [$flop getName]] || [string match *meta* [$flop getName]]} continue
      lassign [[$flop findITerm QN] getAvgXY] ok x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < $best_d} {
        set best_d $d
        set best $flop
      }
    }
    lassign [[$last findITerm QN] getAvgXY] ok x y
    if {$best eq "" || $best_d >= abs($x - $px) + abs($y - $py)} continue

    # The buffers on the old end's way to the pin are taken out, so a new
    # end must lie within 100 um of the pin. In the top a chain spread along
    # the south strip would have ended 397 um from its pin without a buffer.
    if {$best_d > [dbu 100.0]} {
      puts [format "ECO: %s keeps its end, since its nearest flop lies %.1f um from the pin" [$bterm getName] [um $best_d]]
      continue
    }
    set index [lsearch -exact $chain $best]
    set next [lindex $chain [expr {$index + 1}]]
    lassign [chain_driver [[$next findITerm SI] getNet]] check between

    # A buffer that goes is one whose output feeds only the chain. In the
    # check partition a chain's end buffers also drove rot_data[99], and
    # taking them out left that output undriven.
    set shared {}
    foreach inst [concat $between $dropped] {
      set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
      if {$loads != 2 || [llength [[[$inst findITerm Y] getNet] getBTerms]]} { lappend shared [$inst getName] }
    }
    if {[llength $shared]} {
      puts "ECO: [$bterm getName] keeps its end, since [join $shared {, }] also drive other logic"
      continue
    }

    # The flop after the moved one takes the moved one's scan input, and any
    # buffers between the two are taken out.
    set feed [[$best findITerm SI] getNet]
    set next_si [$next findITerm SI]
    lappend touched [$next_si getNet] $feed
    $next_si disconnect
    $next_si connect $feed
    set last_net [[$last findITerm QN] getNet]
    set best_net [[$best findITerm QN] getNet]
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $last_net
    set port_input [$port_buffer findITerm A]
    lappend touched [$port_input getNet] $last_net $best_net
    $port_input disconnect
    $port_input connect $best_net
    foreach inst [concat $between $dropped] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
      }
      odb::dbInst_destroy $inst
    }
    puts [format "ECO: %s ends at %s now, %.1f um from its pin (was %s), %d buffers taken out" \
      [$bterm getName] [$best getName] [um $best_d] [$last getName] [llength [concat $between $dropped]]]
  }

  # A chain whose stripe lies away from its pin still ends far from it
  # (scan_out[0] of lp-route-7, 80 um, 17 fF on the flop's QN and -16.5 ps
  # in sign-off, where this stage's estimate of the new net read a pass).
  # Such an end flop is given the strongest scan flop.
  set strong [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
  foreach bterm $far_ends {
    lassign [chain_driver [$bterm getNet]] flop
    lassign [$bterm getFirstPinLocation] ok px py
    lassign [[$flop findITerm QN] getAvgXY] ok x y
    if {abs($x - $px) + abs($y - $py) < [dbu $limit] || [$flop getMaster] eq $strong} continue
    $flop swapMaster $strong
    foreach iterm [$flop getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
    }
    puts "ECO: [$bterm getName] ends at [$flop getName], now [$strong getName]"
  }

  set kept {}
  foreach net [lsort -unique $touched] {
    if {[catch {$net getITerms} iterms]} continue
    if {![llength $iterms] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    lappend kept $net
  }
  return $kept
}

# CLOCK LEAVES
# On lp-route-7 some leaf nets under the collector's clock gates were routed
# round a detour (217 um of wire against a 70 um box), and 36 register clock
# pins came to 249 ps of slew at the typical corner against sign-off's
# 60 ps. The sinks of such a net that are over the limit at the slow corner
# get a buffer of their own at their centre, fed from the same net, and
# both nets are routed again. The limit is sign-off's typical-corner one:
# split at 90 ps, four pins still read 74 ps at TT in sign-off.
proc split_slow_clock_sinks {limit} {
  set block [ord::get_db_block]
  set groups {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend groups [$net getName] $iterm
  }
  set touched {}
  set index 0
  dict for {name iterms} $groups {
    set net [[lindex $iterms 0] getNet]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {round($x / [llength $iterms])}]
    set y [expr {round($y / [llength $iterms])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] clksplit_[incr index]]
    set leaf [odb::dbNet_create $block clksplit_net_$index]
    $leaf setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set site [[lindex [$block getRows] 0] getSite]
    $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $buffer setPlacementStatus PLACED
    lappend touched $net $leaf
    puts [format "ECO: %d sinks of %s over %.0f ps behind %s" [llength $iterms] $name $limit [$buffer getName]]
  }
  return $touched
}

# PARTITION CLOCK PINS
# DR-14: the route stage balances the partitions' clock pins on global-route
# parasitics. On top-route-5's extraction the top's registers came 54 ps
# earlier than there, and g_lp[2] only about 12 ps, so that g_lp[2] was
# clocked 44 ps after the top's registers, behind a 36 ps balance buffer in
# front of its pin. With extracted parasitics, a late partition loses the
# balance buffers in front of its pin, and an early one gains one, wherever
# that brings it nearer the top's registers.
proc block_offsets {clock} {
  set top [top_register_mean $clock]
  return [dict map {inst arrival} [block_arrivals slow] { expr {$arrival - $top} }]
}

proc rebalance_blocks {clock tolerance} {
  set block [ord::get_db_block]
  set touched {}
  dict for {inst offset} [block_offsets $clock] {
    set iterm [$inst findITerm clk]
    set name [$inst getName]
    set before $offset
    set removed 0
    while {$offset > $tolerance / 2.0} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
      set buffer [$driver getInst]
      set buffer_name [$buffer getName]
      if {![string match clkbalance_* $buffer_name]} break
      set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - \
        [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
      if {abs($offset - $delay) >= abs($offset)} break
      set parent [[$buffer findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $parent
      lappend touched $parent
      set offset [expr {$offset - $delay}]
      incr removed
    }
    set added 0
    if {$offset < -$tolerance / 2.0} {
      set parent [$iterm getNet]
      delay_sink $iterm BUFx6f_ASAP7_75t_R
      lappend touched $parent [$iterm getNet]
      incr added
    }
    if {$removed || $added} {
      puts [format "ECO: %s clocked %.1f ps from the top's registers, %d balance buffers taken out, %d added" \
        $name $before $removed $added]
    }
  }
  return $touched
}

# REPAIR
# Only when the routed layout misses, and only by sizing, threshold swaps
# and hold buffers: repair that rebuilds nets belongs to the global route
# stage. Setup is mended without new connections, since rebuffering asks
# the router for trees that the routed database doesn't hold (RSZ-0074),
# and a moved pin crashes the router's callback (addDirtyNet) outside an
# incremental route.
# The margin covers the difference between this extraction and sign-off's,
# which left the check partition 0.5 ps short after a clean ECO.
set setup_margin 10e-12
# Hold buffers keep the same setup margin. Without it, lp-route-7's second
# round ate an input path's setup slack down to the estimate's zero, and the
# route left it 1.6 ps short (lw_data[25]).
# The sign-off extraction differs from this one, so slew is repaired to
# 270 ps against the kit's 320 ps. At 300 ps lp-route-7 still had 19 scan
# enable pins at 325 ps at the fast corner in sign-off.
set_max_transition 270 [current_design]
set off_balance 0
if {$first_round && [llength $blocks]} {
  source $flow/lib/balance.tcl
  # New balance buffers must not take a name from the tree's own.
  set ::balance_index [expr {2 * [llength [[ord::get_db_block] getInsts]]}]
  dict for {inst offset} [block_offsets clk] {
    puts [format "ECO: %s clocked %+.1f ps from the top's registers" [$inst getName] $offset]
    if {abs($offset) > $cts_block_tolerance / 2.0} { incr off_balance }
  }
}
set setup_trigger [expr {$last_round ? 0.0 : $setup_margin}]
if {[worst max] < $setup_trigger || [worst min] < 0 || [llength [slew_violators]] || $off_balance} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  set scan_nets {}
  if {$first_round} {
    set scan_nets [reorder_chain_ends 20.0]
    lappend scan_nets {*}[split_slow_clock_sinks 60.0]
    if {$off_balance} {
      lappend scan_nets {*}[rebalance_blocks clk $cts_block_tolerance]
    }
  }
  # The edits above go round the resizer, which then stops on its own record
  # of the parasitics (EST-0104). They are estimated and read again.
  if {[llength $scan_nets]} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/$source.spef
    }
    read_constraints
    block_capture_uncertainty
  }
  repair_timing -setup -setup_margin 10 -max_passes 20 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  if {[worst min] < 0} {
    repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 1
  }
  # FINE HOLD CELLS
  # The repair above takes a BUFx2 of the regular threshold, which costs
  # about 30 ps of setup at the slow corner for 12 ps of hold at the fast
  # one. On the shuffle revision's lane pair the input paths from rot_data
  # held 43 ps of setup and missed hold by 4.4 ps here (8.8 ps in sign-off,
  # whose fast corner takes its reference register nearer the fast mean), so
  # no such buffer fitted and the repair left them. Only while hold still
  # misses, it runs once more with the fastest buffer alone, which gives
  # about 10 ps of hold for 21 ps of setup, and keeps 5 ps of setup. No
  # level of the base revision ends its repair with a hold miss, so none of
  # them takes this step.
  set fine_hold_below 0.0
  if {[worst min] < $fine_hold_below} {
    set fine BUFx2_ASAP7_75t_SL
    set others {}
    foreach cell [get_lib_cells */BUF*] {
      if {[get_name $cell] ne $fine && ![get_property $cell dont_use]} { lappend others $cell }
    }
    puts [format "ECO: hold at %+.1f ps after the repair, under %.1f ps; once more with %s alone" \
      [expr {[worst min] * 1e12}] [expr {$fine_hold_below * 1e12}] $fine]
    set_dont_use $others
    repair_timing -hold -hold_margin 10 -setup_margin 5 -max_buffer_percent 1
    unset_dont_use $others
    # The fast buffer can leave an end with little hold and much setup: on
    # that lane pair rot_word_q[87] came to +4.5 ps of hold and +25.2 ps of
    # setup here. The hold buffer before such an end goes to a slower
    # threshold, a swap in place, as long as the end keeps 9 ps of setup:
    # sign-off read these ends 4.4 ps worse in hold and 8.4 ps worse in
    # setup than this stage.
    set swaps 0
    # A swap frees the path ends, so only their pins are kept.
    set pins [lmap end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 8] {$end pin}]
    foreach pin $pins {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {![string match hold* [$inst getName]] || ![regexp {^(BUFx2_ASAP7_75t)_(SL|L)$} $master -> stem vt]} continue
      foreach slower [expr {$vt eq "SL" ? {L R} : {R}}] {
        set hold [get_property $pin slack_min]
        $inst swapMaster [[ord::get_db] findMaster ${stem}_$slower]
        if {[get_property $pin slack_max] < 9 || [get_property $pin slack_min] <= $hold} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
        set master ${stem}_$slower
        incr swaps
      }
    }
    puts [format "ECO: %d threshold swaps of hold buffers; hold %.1f ps" $swaps [expr {[worst min] * 1e12}]]
  }
  set ::slew_sized {}
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    puts "ECO: [llength $pins] pins over the slew limit"
    if {![llength $pins] || ![size_up_drivers $pins]} break
  }
  # A net whose driver was sized up is routed again, and until then this
  # stage reads it from placement. On top-route-6's second round the net
  # from wire5026, 147 um from the south strip up to the channel between
  # g_lp[0] and g_lp[1], passed here behind a BUFx24 and came to 347.1 ps
  # in sign-off. Such a net over 100 um long and over 200 ps at a load is
  # split as well. Only the top has nets of that length.
  foreach name [expr {[llength $blocks] ? [lsort -unique $::slew_sized] : {}}] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set driver [$inst findITerm Y]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    set span 0
    set slew 0
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] ok x y
      set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
      set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set value [get_property [get_pins $load] slew_max]
      if {$value ne ""} { set slew [expr {max($slew, $value)}] }
      lappend loads $load
    }
    if {$span > [dbu 100.0] && $slew > 200.0 && ![llength [lsearch -all -inline -exact $pins [lindex $loads 0]]]} {
      puts [format "ECO: %s's net of %.0f um reads %.0f ps after sizing and is split" $name [um $span] $slew]
      lappend pins [lindex $loads 0]
    }
  }
  if {[llength $pins]} {
    lappend scan_nets {*}[split_slow_nets $pins]
  }

  # LEGALIZATION
  # Cells that kept their master are locked, so that only new and resized
  # cells move.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [$inst getMaster]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # NETS TO ROUTE AGAIN
  # The kit's threshold flavours share their pin and obstruction shapes, so
  # a cell swapped in place keeps its wires. The route below still runs
  # after a swap alone: the check partition's second round, saved without
  # it after one swap, came out with two scan enable nets open.
  set block [ord::get_db_block]
  set reroute {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
      lassign [dict get $places $name] master x y
      set before [regsub {_(R|L|SL)$} [$master getName] {}]
      set after [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]
      if {$before eq $after && [list $x $y] eq [$inst getLocation]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
  }
  foreach net $scan_nets {
    if {![$net isSpecial]} { dict set reroute [$net getName] $net }
  }
  puts "ECO: [dict size $reroute] nets of new, resized or moved cells, and of reordered scan chain ends"

  # A new router session reads the routed clock nets that carry a
  # non-default rule without their taper, and holds the rule's double
  # spacing between their pin vias and the rails. On lp-route-6 that gave
  # hundreds of M1 and M2 violations that no iteration removed. Those nets
  # are therefore routed again on their own guides.
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
    if {![dict exists $reroute [$net getName]]} { incr rule_nets }
    dict set reroute [$net getName] $net
  }
  puts "ECO: $rule_nets more nets with a non-default rule"

  # A kept wire that enters an M2 pin on M2 stopped the route with
  # DRT-1231 on that pin, on lp-route-6 even without any change from the
  # ECO (u_collector word[44] D, word[61] SI, rd_mask_q[20] SE). Such nets
  # are routed again as well, which is about one net in eight in the lane
  # pair.
  set pin_nets 0
  foreach net [m2_pin_nets] {
    if {![dict exists $reroute [$net getName]]} { incr pin_nets }
    dict set reroute [$net getName] $net
  }
  puts "ECO: $pin_nets more nets that enter an M2 pin on M2"
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  # ROUTE
  # One detailed route only. The router keeps the design that it read in
  # its first call, and a second call in the same session does not see
  # wires taken off in the database in between.
  set report $build/reports/${stage}_drc.rpt
  tee -file $build/reports/${stage}_route.log [list detailed_route -output_drc $report -or_seed 42 -droute_end_iter 64 -verbose 1]
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    # Kept for a look at the markers, never as the stage's result.
    write_db $build/${stage}_unclean.odb
    error "ECO: the route left $violations violations ($report)"
  }
} else {
  puts "ECO: no miss on this extraction, the layout is kept"
}
save_stage $stage
