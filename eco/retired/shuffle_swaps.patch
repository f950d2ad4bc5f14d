--- /dev/null
+++ b/flow/exu_lanepair/swaps.tcl
@@ -0,0 +1,29 @@
+# SHUFFLE REVISION: LAST REPAIRS OF THE LANE PAIR
+# Sign-off of lp-shuffle-4 (the second ECO round with the fine hold step
+# below 5 ps) failed on slack alone, by less than the two ECO rounds could
+# see: hold at FF on the input paths rot_data[81] (-1.04 ps) and
+# rot_data[82] (-0.74 ps), with rot_data[87] (+0.48 ps) and rot_data[92]
+# (+1.27 ps) next, all with 16 to 19 ps of setup at SS; and setup at SS into
+# the SRAMs' write data, wd_in[13] of bank 0, macro 0 (-0.55 ps), with
+# wd_in[31] of the same SRAM (+2.4 ps) and wd_in[24] of bank 1, macro 1
+# (+5.2 ps) next, whose last gates are single loads of the SRAM pin.
+# Sign-off reads the input paths up to 4.4 ps worse in hold than the ECO,
+# whose reference register is taken at both corners at once.
+# Hold: the first hold buffer of each input path goes from SL to R (about
+# 2.4 ps of hold at FF and 12 ps of setup at SS). Setup: the write data's
+# last gates go from L to SL. The first list also took the last hold
+# buffers of rot_data[81] and [82] from L to R (lp-shuffle-5): hold then
+# passed at +2.1 ps, but rot_data[82] missed setup by 2.77 ps, so those two
+# stay L.
+set swaps {
+  hold8929        BUFx2_ASAP7_75t_R
+  hold8930        BUFx2_ASAP7_75t_R
+  hold9369        BUFx2_ASAP7_75t_R
+  hold9372        BUFx2_ASAP7_75t_R
+  _49391_         AO32x1_ASAP7_75t_SL
+  place1988       BUFx2_ASAP7_75t_SL
+  _48466_         OR3x1_ASAP7_75t_SL
+  _49351_         AO32x1_ASAP7_75t_SL
+  place2006       BUFx2_ASAP7_75t_SL
+  _49043_         AO32x1_ASAP7_75t_SL
+}
