--- a/flow/lib/floorplan.tcl
+++ b/flow/lib/floorplan.tcl
@@ -10,11 +10,17 @@
 read_constraints
 
 # OUTLINE AND ROWS
-initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
-source $platform/openRoad/make_tracks.tcl
+# A revision on a frozen floorplan takes the outline, the macros and the pins
+# from the base's final layout, so the level's own plan is not run.
+if {[info exists ::env(FROZEN_BUILD)]} {
+  source $flow/lib/frozen.tcl
+} else {
+  initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
+  source $platform/openRoad/make_tracks.tcl
 
-# MACROS AND PINS
-source $flow/$level/floorplan.tcl
+  # MACROS AND PINS
+  source $flow/$level/floorplan.tcl
+}
 check_macros $macro_halo
 foreach bterm [[ord::get_db_block] getBTerms] {
   if {![llength [$bterm getBPins]]} {
--- a/flow/lib/eco.tcl
+++ b/flow/lib/eco.tcl
@@ -633,6 +633,52 @@
   return $touched
 }
 
+# USEFUL SKEW
+# The resizer mends setup by sizing alone here, and a long path between two
+# of the top's registers can stay short of the margin. In the revision's top
+# of the clean rebuild (clean-1227), the fault event counter ran up the
+# whole west strip, and its path from count[3][2] to count[3][4] kept
+# -9.4 ps after both rounds: 943 ps of gates and wire, launched from
+# clktap_18 and captured from clktap_22 31 ps earlier. A register that
+# still misses is clocked later behind a BUFx4 (about 25 ps at SS and 11 ps
+# at FF) where the paths that it launches keep the margin with 30 ps more
+# and its own hold keeps 5 ps with 15 ps less. An extra round with this
+# step on that top's routed layout delayed count[3][4] and count[3][12],
+# and sign-off's slack check then passed (+11.2 ps setup, +8.3 ps hold).
+# Only a level with partitions takes it.
+proc skew_late_captures {margin} {
+  # The ends' pins are kept, not the path ends, which the queries below
+  # can free.
+  set pins {}
+  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
+    dict set pins [get_full_name [$end pin]] [$end pin]
+  }
+  set chosen {}
+  dict for {name pin} $pins {
+    if {![string match */D $name]} continue
+    set inst [get_cells -of_objects $pin]
+    set db_inst [sta::sta_to_db_inst $inst]
+    if {[[$db_inst getMaster] isBlock]} continue
+    set clock [$db_inst findITerm CLK]
+    if {$clock eq "NULL" || [string match ICG* [[$db_inst getMaster] getName]]} continue
+    set output ""
+    foreach candidate [get_pins -of_objects $inst] {
+      if {[get_property $candidate direction] eq "output"} { set output $candidate }
+    }
+    if {$output eq ""} continue
+    set setup [get_property $pin slack_max]
+    set hold [get_property $pin slack_min]
+    set launch [get_property $output slack_max]
+    if {$setup eq "" || $hold eq "" || $launch eq ""} continue
+    set fits [expr {$margin - $setup <= 25.0 && $launch - 30.0 >= $margin && $hold - 15.0 >= 5.0}]
+    puts [format "ECO skew: %s setup %.1f, launch %.1f, hold %.1f ps%s" $name $setup $launch $hold \
+      [expr {$fits ? "; clocked later behind a BUFx4" : ""}]]
+    if {$fits} { lappend chosen $clock }
+  }
+  foreach clock $chosen { delay_sink $clock BUFx4_ASAP7_75t_R }
+  return [llength $chosen]
+}
+
 # REPAIR
 # Only when the routed layout misses, and only by sizing, threshold swaps
 # and hold buffers: repair that rebuilds nets belongs to the global route
@@ -686,6 +732,22 @@
     block_capture_uncertainty
   }
   repair_timing -setup -setup_margin 10 -max_passes 20 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
+  if {[llength $blocks] && [worst max] < $setup_margin} {
+    if {![info exists ::balance_index]} {
+      source $flow/lib/balance.tcl
+      set ::balance_index [expr {2 * [llength [[ord::get_db_block] getInsts]]}]
+    }
+    if {[skew_late_captures 10.0]} {
+      estimate_parasitics -placement
+      foreach corner $corners {
+        read_spef -corner $corner $build/$source.spef
+      }
+      read_constraints
+      block_capture_uncertainty
+      puts [format "ECO skew: setup %.1f ps after the skew" [expr {[worst max] * 1e12}]]
+      repair_timing -setup -setup_margin 10 -max_passes 20 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
+    }
+  }
   if {[worst min] < 0} {
     repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 1
   }
@@ -700,7 +762,11 @@
   # about 10 ps of hold for 21 ps of setup, and keeps 5 ps of setup. No
   # level of the base revision ends its repair with a hold miss, so none of
   # them takes this step.
-  set fine_hold_below 0.0
+  # The revision's lane pair left its second round at +2.5 ps of hold here
+  # and -0.2 ps in sign-off (rot_data[87], lp-shuffle-3): its input paths
+  # read up to 4.4 ps worse in sign-off. In the revision the step also runs
+  # below 5 ps.
+  set fine_hold_below 5e-12
   if {[worst min] < $fine_hold_below} {
     set fine BUFx2_ASAP7_75t_SL
     set others {}
