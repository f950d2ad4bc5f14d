--- /dev/null
+++ b/flow/bomarea_exu/revision.tcl
@@ -0,0 +1,26 @@
+# SHUFFLE REVISION: CHANNELS BESIDE THE CHECK PARTITION
+# With the base's blockages the revision's new scheduler logic went into
+# the two channels beside the check partition, next to its pins, and
+# filled the lower half of each. Every net from the south strip to the
+# east lane pairs' south edges climbs the channel east of the check
+# partition, so the global route overflowed there on M6 (192 of 256
+# overflows, at x = 218 to 222 um just above the strip; top-shuffle-2).
+# Soft blockages leave both channels to wires and repair buffers, as the
+# base's plan does for the channels between the lane pairs.
+set block [ord::get_db_block]
+set check ""
+set lanepairs {}
+foreach inst [block_instances] {
+  if {[[$inst getMaster] getName] eq "exu_check"} { set check [$inst getBBox] } else { lappend lanepairs [$inst getBBox] }
+}
+if {$check eq "" || [llength $lanepairs] != 4} { error "revision.tcl: expected the check partition and four lane pairs" }
+set west [tcl::mathfunc::max {*}[lmap box $lanepairs { expr {[$box xMax] <= [$check xMin] ? [$box xMax] : -1} }]]
+set east [tcl::mathfunc::min {*}[lmap box $lanepairs { expr {[$box xMin] >= [$check xMax] ? [$box xMin] : 1 << 40} }]]
+set bottom [tcl::mathfunc::min {*}[lmap box $lanepairs {$box yMin}]]
+set top [tcl::mathfunc::max {*}[lmap box $lanepairs {$box yMax}]]
+if {$west < 0 || $east >= 1 << 40} { error "revision.tcl: the check partition has no lane pair on each side" }
+foreach {x0 x1} [list $west [$check xMin] [$check xMax] $east] {
+  set blockage [odb::dbBlockage_create $block $x0 $bottom $x1 $top]
+  $blockage setSoft
+  puts [format "revision: soft blockage %.3f %.3f %.3f %.3f" [um $x0] [um $bottom] [um $x1] [um $top]]
+}
