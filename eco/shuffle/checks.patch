--- a/scripts/check_layout.py
+++ b/scripts/check_layout.py
@@ -15,7 +15,9 @@
 LEVELS = PARTITIONS + [TOP]
 MODES = ["func", "shift"]
 CORNERS = ["slow", "fast"]
-START_UTIL_PCT = {"exu_lanepair": 54.0, "exu_check": 46.0}
+# The check partition is specified at about 52% after the final drop
+# (the shuffle revision), against 46% in the base.
+START_UTIL_PCT = {"exu_lanepair": 54.0, "exu_check": 52.0}
 MAX_SLVT_PCT = 35.0
 UTIL_TOLERANCE = 2.0
 MAX_CHANNEL_UM = 12.0
