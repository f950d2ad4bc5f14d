# SCAN SWAP
# SDFHx<n> has the pins of DFFHQNx<n> plus SI and SE, so every flop is
# rebuilt as its scan twin on the same nets and under the same name.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  puts "scan swap: $count flops"
  return $count
}

# SYNCHRONIZER FIRST STAGES
# A flop is a first stage when its D input is reached, within a few gates,
# from an asynchronous input or from a flop of another clock. Such a flop
# must never end a chain.
proc flop_clock {inst} {
  set name [$inst getName]
  if {![dict exists $::flop_clocks $name]} {
    dict set ::flop_clocks $name [get_full_name [get_property [get_pins $name/CLK] clocks]]
  }
  return [dict get $::flop_clocks $name]
}
set ::flop_clocks {}

proc cone_sources {iterm {depth 4}} {
  set found {}
  set seen {}
  set work [list $iterm]
  for {set level 0} {$level <= $depth && [llength $work]} {incr level} {
    set next {}
    foreach sink $work {
      set net [$sink getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found port [$bterm getName] }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
          # Partition outputs come from the partitions' own registers.
          continue
        } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
          lappend found flop $inst
        } else {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend next $input }
          }
        }
      }
    }
    set work $next
  }
  return $found
}

proc first_stages {flops} {
  set stages {}
  if {[llength [dict keys $::scan_chains]] < 2 && ![llength $::async_inputs]} { return $stages }
  foreach inst $flops {
    set clock [flop_clock $inst]
    foreach {kind source} [cone_sources [$inst findITerm D]] {
      if {($kind eq "port" && $source in $::async_inputs) ||
          ($kind eq "flop" && [$source findITerm SI] ne "NULL" && [flop_clock $source] ne $clock)} {
        lappend stages $inst
        break
      }
    }
  }
  return $stages
}

# The flop that a first stage feeds alone, through buffers and inverters.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$next findITerm SI] ne "NULL"} { return $next }
    set output ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} { return "" }
    set net [$output getNet]
  }
  return ""
}

# CHAIN ORDER
# The flops of one clock are cut into vertical stripes of equal count, one
# stripe a chain, and each stripe is walked in rows of 5 um from the south
# edge, where the scan ports are, turning at the end of every row.
proc chain_order {flops count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set row [dbu 5.0]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set keyed {}
    foreach inst $stripe {
      lassign [$inst getLocation] x y
      set band [expr {$y / $row}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    lappend chains $ordered
  }
  return $chains
}

# A first stage moves in front of its second stage, so that its output
# stays inside the synchronizer, and never ends a chain.
proc protect_first_stages {chain stages} {
  foreach first $stages {
    set at [lsearch -exact $chain $first]
    if {$at < 0} continue
    set second [second_stage $first]
    set chain [lreplace $chain $at $at]
    set to [expr {$second eq "" ? -1 : [lsearch -exact $chain $second]}]
    if {$to < 0} {
      set to [expr {min($at, [llength $chain] - 1)}]
      if {$to < 0} { set to 0 }
    }
    set chain [linsert $chain $to $first]
  }
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [lindex $chain $last] in $stages} {
    incr last -1
  }
  if {$last < 0} { error "a chain holds first stages only" }
  set tail [lindex $chain $last]
  return [concat [lreplace $chain $last $last] [list $tail]]
}

# A bus bit of a port, whether the netlist kept the bus or split it into
# escaped names.
proc port_bit {bus index} {
  set block [ord::get_db_block]
  foreach name [list "$bus\[$index\]" "$bus\\\[$index\\\]"] {
    if {[$block findBTerm $name] ne "NULL"} { return $name }
  }
  error "no port $bus bit $index"
}

proc connect_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the RTL: each one leaves its tie net for the
# last flop of its chain.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {![llength [$old getBTerms]]} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {!$loads} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} { lappend flops $inst }
  }
  set stages [first_stages $flops]
  set ::scan_report {}
  dict for {clock ports} $::scan_chains {
    set members {}
    foreach inst $flops {
      if {[flop_clock $inst] eq $clock} { lappend members $inst }
    }
    set chains [chain_order $members [llength $ports]]
    foreach chain $chains index $ports {
      set chain [protect_first_stages $chain $stages]
      set net [connect_port_net [port_bit scan_in $index]]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
      }
      drive_port [port_bit scan_out $index] $net
      set names [lmap inst $chain {$inst getName}]
      set last [lindex $chain end]
      lappend ::scan_report [dict create index $index clock $clock length [llength $chain] \
        last_is_first_stage [expr {$last in $stages}] flops $names]
      puts "scan chain $index ($clock): [llength $chain] flops"
    }
  }
  set ::scan_first_stages [lmap inst $stages {$inst getName}]
}
