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
@@ -748,7 +748,11 @@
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
