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
