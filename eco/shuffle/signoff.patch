--- a/signoff/exu_lanepair.toml
+++ b/signoff/exu_lanepair.toml
@@ -1,11 +1,24 @@
 include = "signoff/exu_lanepair.limits.toml"
 design = "designs/exu_lanepair.json"
+name = "exu_lanepair-$revision"
+
+[vars]
+revision = "shuffle"
+# The revision's copy sits at build/rev/shuffle of the base's checkout.
+frozen_build = "../.."
 
 [files]
 synth = "build/exu_lanepair/1_synth.v"
 odb = "build/exu_lanepair/final.odb"
 gds = "build/exu_lanepair/final.gds"
 
+# FROZEN FLOORPLAN
+# The revision is laid out on the base's floorplan, so its outline and
+# every pin are compared with the base's final layout.
+[frozen]
+start = "$frozen_build/exu_lanepair/final.odb"
+keep = ["pins", "pin_order", "outline"]
+
 [[macro]]
 name = "fakeram7_256x34"
 model = ["tb/models/fakeram7_256x34.sv"]
--- a/signoff/exu_check.toml
+++ b/signoff/exu_check.toml
@@ -1,11 +1,24 @@
 include = "signoff/exu_check.limits.toml"
 design = "designs/exu_check.json"
+name = "exu_check-$revision"
+
+[vars]
+revision = "shuffle"
+# The revision's copy sits at build/rev/shuffle of the base's checkout.
+frozen_build = "../.."
 
 [files]
 synth = "build/exu_check/1_synth.v"
 odb = "build/exu_check/final.odb"
 gds = "build/exu_check/final.gds"
 
+# FROZEN FLOORPLAN
+# The revision is laid out on the base's floorplan, so its outline and
+# every pin are compared with the base's final layout.
+[frozen]
+start = "$frozen_build/exu_check/final.odb"
+keep = ["pins", "pin_order", "outline"]
+
 # The lane pairs around the partition in the top's bench use the bank macro.
 [[macro]]
 name = "fakeram7_256x34"
@@ -44,8 +57,8 @@
 # UNREAD INPUTS AND SCAN
 [[allow]]
 what = "unread_input"
-names = ["op_net[2]", "op_net[3]", "op_net[4]", "op_net[5]", "op_net[6]", "op_net[7]", "op_net[8]", "op_net[9]", "op_net[10]", "op_net[11]", "op_net[12]", "op_net[13]", "op_net[14]", "op_net[15]", "op_net[16]", "op_net[17]", "op_net[18]", "op_net[19]", "res_valid[1]", "res_valid[2]", "res_valid[3]", "res_pass[1]", "res_pass[2]", "res_pass[3]", "res_slot[3]", "res_slot[4]", "res_slot[5]", "res_slot[6]", "res_slot[7]", "res_slot[8]", "res_slot[9]", "res_slot[10]", "res_slot[11]", "res_set[2]", "res_set[3]", "res_set[4]", "res_set[5]", "res_set[6]", "res_set[7]", "res_retry[1]", "res_retry[2]", "res_retry[3]"]
-reason = "the lane pairs run the same command, so pair 0 alone carries the rotation and the result fields; the shuffle bits of op_net are zero in the base revision"
+names = ["op_net[5]", "op_net[6]", "op_net[7]", "op_net[8]", "op_net[9]", "op_net[10]", "op_net[11]", "op_net[12]", "op_net[13]", "op_net[14]", "op_net[15]", "op_net[16]", "op_net[17]", "op_net[18]", "op_net[19]", "res_valid[1]", "res_valid[2]", "res_valid[3]", "res_pass[1]", "res_pass[2]", "res_pass[3]", "res_slot[3]", "res_slot[4]", "res_slot[5]", "res_slot[6]", "res_slot[7]", "res_slot[8]", "res_slot[9]", "res_slot[10]", "res_slot[11]", "res_set[2]", "res_set[3]", "res_set[4]", "res_set[5]", "res_set[6]", "res_set[7]", "res_retry[1]", "res_retry[2]", "res_retry[3]"]
+reason = "the lane pairs run the same command, so pair 0 alone carries the shuffle, the rotation and the result fields"
 
 [[inserted]]
 hold = { scan_en = 0 }
--- a/signoff/bomarea_exu.toml
+++ b/signoff/bomarea_exu.toml
@@ -1,12 +1,25 @@
 include = ["signoff/bomarea_exu.limits.toml", "signoff/bomarea_exu.power.toml"]
 design = "design.json"
 patience = 4
+name = "bomarea_exu-$revision"
+
+[vars]
+revision = "shuffle"
+# The revision's copy sits at build/rev/shuffle of the base's checkout.
+frozen_build = "../.."
 
 [files]
 synth = "build/bomarea_exu/1_synth.v"
 odb = "build/bomarea_exu/final.odb"
 gds = "build/bomarea_exu/final.gds"
 
+# FROZEN FLOORPLAN
+# The revision is laid out on the base's floorplan, so its outline and
+# every pin are compared with the base's final layout.
+[frozen]
+start = "$frozen_build/bomarea_exu/final.odb"
+keep = ["pins", "pin_order", "outline"]
+
 [[macro]]
 name = "fakeram7_256x34"
 model = ["tb/models/fakeram7_256x34.sv"]
