--- a/flow/lib/final.tcl
+++ b/flow/lib/final.tcl
@@ -8,7 +8,7 @@
 # A level's last repairs can be listed as threshold swaps in
 # flow/LEVEL/swaps.tcl: the kit's flavours share their footprint, so no
 # cell moves and no net is routed again. Each name must exist and keep its
-# cell, only the flavour changes. No level has such a list now.
+# cell, only the flavour changes. The lane pair has such a list.
 if {[file exists $flow/$level/swaps.tcl]} {
   source $flow/$level/swaps.tcl
   foreach {name master} $swaps {
--- /dev/null
+++ b/flow/exu_lanepair/swaps.tcl
@@ -0,0 +1,35 @@
+# SHUFFLE REVISION: LAST REPAIRS OF THE LANE PAIR
+# Sign-off of the lane pair on clean-1229 failed on slack alone. Output
+# setup at SS missed by 14.1 ps on op_data[92], whose register (SDFHx1, R)
+# takes 120 ps from clock to QN at 5.3 fF and is clocked from a leaf 103 ps
+# after its parent. As L it reads +17.5 ps on the same parasitics. Hold at
+# FF missed by up to 2.2 ps on eight check bus inputs (rot_data[82] to
+# [100] into rot_word_q), whose registers hang on the same far leaves; the
+# first hold buffers of 18 such paths go from SL to L, and on rot_data[91]
+# and [92] on to R. scripts/threshold_swaps.tcl proposed them at FF with a
+# margin of 0.5 ps. With the whole list, sign-off's own sessions read +1.46
+# ps of setup (rot_word_q[91], SS) and +0.53 ps of hold (rot_word_q[83],
+# FF) in mode func, and pass at TT and in mode shift.
+set swaps {
+  {op_data\[92\]_reg} SDFHx1_ASAP7_75t_L
+  hold9326        BUFx2_ASAP7_75t_R
+  hold9328        BUFx2_ASAP7_75t_R
+  hold9322        BUFx2_ASAP7_75t_L
+  hold9320        BUFx2_ASAP7_75t_L
+  hold9333        BUFx2_ASAP7_75t_L
+  hold9330        BUFx2_ASAP7_75t_L
+  hold3913        BUFx2_ASAP7_75t_L
+  hold3915        BUFx2_ASAP7_75t_L
+  hold7353        BUFx2_ASAP7_75t_L
+  hold9329        BUFx2_ASAP7_75t_L
+  hold9331        BUFx2_ASAP7_75t_L
+  hold9321        BUFx2_ASAP7_75t_L
+  hold9332        BUFx2_ASAP7_75t_L
+  hold3895        BUFx2_ASAP7_75t_L
+  hold9324        BUFx2_ASAP7_75t_L
+  hold7368        BUFx2_ASAP7_75t_L
+  hold7375        BUFx2_ASAP7_75t_L
+  hold9335        BUFx2_ASAP7_75t_L
+  hold9325        BUFx2_ASAP7_75t_L
+  hold9327        BUFx2_ASAP7_75t_L
+}
