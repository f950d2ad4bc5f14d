source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $flow/$level/clock.tcl
source $::env(FLOW_DIR)/lib/balance.tcl

load_stage 5_place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# CLOCK WIRES
# The tree's wires are estimated on the layer they are routed on, rather
# than at the platform's 51 ohm/um.
set_wire_rc -clock -layer $cts_wire_layer

# MACRO CLOCK PINS
# The tree builder puts SRAMs on a separate macro branch and clocks them
# well before the flops. Their clock pins are taken off the net before the
# tree is built and hung on the nearest leaf net afterwards.
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      return $iterm
    }
  }
  error "no clock pin on [$inst getName]"
}

proc detach_macro_clocks {} {
  set detached {}
  foreach inst [block_instances] {
    if {[lsearch -exact $::blocks [[$inst getMaster] getName]] >= 0} continue
    set iterm [clock_pin $inst]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    lappend detached $iterm [$net getName]
  }
  return $detached
}

# The net at the top of a leaf's buffer chain: the clock port's net or a
# clock gate's output.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
}

proc leaf_nets {root_name} {
  # Nets driven by a clock buffer that load at least one flop, in the tree
  # below root_name only, so that an SRAM never lands behind a clock gate.
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {$root_name ne "" && [tree_root $net] ne $root_name} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getInst] findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops} { lappend leaves $net $driver }
  }
  return $leaves
}

# Each SRAM clock pin (25 fF) gets a buffer of its own at the pin, fed from
# the net that feeds the nearest leaf buffer, so that it sits at the leaf
# level of the tree. Two SRAMs hung on one leaf net gave that net 172 ps of
# slew on the global route.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set index 0
  foreach {iterm root} $detached {
    set leaves [leaf_nets $root]
    if {![llength $leaves]} { error "no leaf clock nets below $root" }
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_d 1e30
    foreach {net driver} $leaves {
      lassign [$driver getAvgXY] ok dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best $driver
      }
    }
    set leaf [$best getInst]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] ramclk_[incr index]]
    set net [odb::dbNet_create $block ramclk_net_$index]
    $net setSigType CLOCK
    $iterm connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set site [[lindex [$block getRows] 0] getSite]
    $buffer setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s/%s on %s beside leaf %s, %.1f um from it" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$leaf getName] [um $best_d]]
  }
}

set detached {}
if {$cts_detach_macros} { set detached [detach_macro_clocks] }
set detached_blocks {}
if {[llength $::blocks]} { set detached_blocks [detach_block_clocks] }

# TREE
if {![info exists cts_options]} { set cts_options {} }
if {![info exists cts_leaf_rounds]} { set cts_leaf_rounds 4 }
if {![info exists cts_leaf_quantile]} { set cts_leaf_quantile 1.0 }
# A level's clock.tcl may define build_clock_tree to draw its own tree
# structure instead of the tree builder's H-tree.
if {[info commands build_clock_tree] ne ""} {
  build_clock_tree
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_sink_cluster_size \
    -sink_clustering_max_diameter $cts_sink_cluster_diameter -repair_clock_nets {*}$cts_options
}

if {[llength $detached]} { attach_macro_clocks $detached }

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  puts "leaf balance $name: [balance_leaves $name $cts_leaf_band $cts_leaf_rounds $cts_leaf_quantile] buffers"
}
if {[llength $detached_blocks]} {
  attach_block_clocks $detached_blocks $cts_block_repeater_spacing
  puts "block balance: [balance_blocks clk $cts_block_tolerance] buffers"
}

# The SDC is read again with the tree built: its port budgets are measured
# from the registers' mean clock arrival, which was zero before the tree.
estimate_parasitics -placement
read_constraints
report_clock_skew > $build/reports/6_cts_skew.rpt
detailed_placement

# REPAIR
# Timing repair with the tree in place; hold keeps a margin for the later
# stages, at both corners.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -max_passes 20 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_stage 6_cts
report_clock_skew >> $build/reports/6_cts_skew.rpt
save_stage 6_cts
