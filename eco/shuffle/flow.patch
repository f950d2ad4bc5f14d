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
--- a/flow/bomarea_exu/setup.tcl
+++ b/flow/bomarea_exu/setup.tcl
@@ -57,7 +57,17 @@
 # The same call sets the layers whose global-route adjustment differs from
 # the flow's 0.25, as layer and adjustment pairs in route_layer_adjustments.
 # The base revision keeps 0.25 on every layer.
-set route_layer_adjustments {}
+#
+# In the revision the west strip's vertical tracks were nearly full of the
+# top's own nets, 230 on M3 and 153 on M5 across its 10 um at y = 80 um,
+# against 54 on M7. The global route then took the unbuffered 110 um trunk
+# wire into the strip (clktrunk_16 to clktrunk_25) 450 um round through the
+# channels, 322 ps against 107 ps in top-shuffle-3, and the leaf balance on
+# the route chased the 32 leaves behind it with 1,206 buffers. The top's
+# global route uses 7% of M7 and 16% of M5; with these two adjustments the
+# wire stays in the strip (230 um of guides, 108 ps) when the same tree
+# database (the clean run's) is routed again.
+set route_layer_adjustments {M5 0.15 M7 0.0}
 proc set_route_keepouts {} {
   foreach {layer adjustment} $::route_layer_adjustments {
     set_global_routing_layer_adjustment $layer $adjustment
