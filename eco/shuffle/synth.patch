--- a/flow/synth/synth.tcl
+++ b/flow/synth/synth.tcl
@@ -41,8 +41,9 @@
 # opt_mem_widen packed four load-table entries into one word, and the flops
 # then carried the wide word's index in their names, so that they were
 # paired with the wrong RTL registers when the netlist was compared with
-# the RTL. The partitions' netlists are left as they were.
-if {$level eq "bomarea_exu"} {
+# the RTL. The shuffle revision's check partition met the same with its
+# held first passes, so its arrays are mapped first as well.
+if {$level in {bomarea_exu exu_check}} {
   yosys proc
   flatten
   opt_clean
