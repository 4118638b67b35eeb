diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -279,11 +279,11 @@
 * Searching: a match in the current group at offset ``k`` (the lowest, if
   several match) makes ``k`` the candidate, with a marker count of 1.
 * Confirming: 16 valid words after the last marker, the candidate is tested
-  again. A match adds one to the count, and at a count of 2 the lane locks at
+  again. A match adds one to the count, and at a count of 3 the lane locks at
   ``k``. No match clears the candidate, and the search resumes in the same
   group. The search resumes with the next valid word.
 * Locked: 16 valid words after each expected marker the lock offset is
-  tested. A match clears the miss count. A miss adds one, and at 3 misses in
+  tested. A match clears the miss count. A miss adds one, and at 4 misses in
   a row the lane drops lock and starts searching in the same group. The
   search resumes with the next valid word.
 * The search moves to the next group (after the last, back to group 0) when
@@ -291,8 +291,8 @@
   current group. It never moves while a candidate is confirmed or the lane
   is locked. With ``P`` = 32 there is one group and the search never moves.
 
-Both counts are two bits wide. The late lock rule (three markers to lock,
-four misses to drop) changes only the two thresholds.
+Both counts are two bits wide. This is the late lock rule. The base design
+locked at a count of 2 and dropped lock at 3 misses.
 
 Once locked, the frame word ``w`` is window bits ``2k+63 : 2k`` of the
 ``w``-th valid word after the marker's window. A frame is used only when
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -142,8 +142,9 @@
 At 8 offsets per cycle, acquisition is therefore at most three frames longer
 than at 32, or about 65 cycles at the lanes' 74% fill. Throughput stays one
 word per lane per cycle at every setting. The marker count and the miss count
-are both two bits wide, and the two thresholds are constants on the lock path,
-so the late lock rule changes only those constants.
+are both two bits wide, and the two thresholds are constants of a small module
+on the lock path (``lta_lock_rule``), so the late lock rule changes only that
+module. This revision carries the late rule.
 
 The lock update (stage 3) is the one-cycle lock path. It and the aligner must
 keep at least 10% of the period (89 ps) of setup slack at placement, because
@@ -1040,7 +1041,7 @@
 existing clock leaves and scan chains. Each change has an RTL patch in
 ``eco/`` that the build applies to a copy of the RTL, an equivalence proof of
 the changed layout against the patched RTL, and its own sign-off run at both
-levels.
+levels. This revision is the base with the lock rule change applied.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/rtl/lta_lock_rule.v b/rtl/lta_lock_rule.v
--- a/rtl/lta_lock_rule.v
+++ b/rtl/lta_lock_rule.v
@@ -6,8 +6,8 @@
     output wire       last_miss
 );
 
-    localparam MARKERS_TO_LOCK = 2;
-    localparam MISSES_TO_DROP = 3;
+    localparam MARKERS_TO_LOCK = 3;
+    localparam MISSES_TO_DROP = 4;
 
     localparam [1:0] LAST_MARKER = MARKERS_TO_LOCK - 1;
     localparam [1:0] LAST_MISS = MISSES_TO_DROP - 1;
diff -ruN a/tb/lane_search_tb.sv b/tb/lane_search_tb.sv
--- a/tb/lane_search_tb.sv
+++ b/tb/lane_search_tb.sv
@@ -234,8 +234,8 @@
 
     // Read the plusargs
     core_period = 0.889;
-    lock_markers = 2;
-    drop_misses = 3;
+    lock_markers = 3;
+    drop_misses = 4;
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("lock_markers=%d", lock_markers));
     void'($value$plusargs("drop_misses=%d", drop_misses));
diff -ruN a/tb/lta_top_tb.sv b/tb/lta_top_tb.sv
--- a/tb/lta_top_tb.sv
+++ b/tb/lta_top_tb.sv
@@ -28,6 +28,10 @@
   localparam int WAIT_DROP = 2;
   localparam int HOLD_REQ = 3;
 
+  // Lock rule of this revision
+  localparam int LOCK_MARKERS = 3;
+  localparam int DROP_MISSES = 4;
+
   localparam bit [15:0] TOP_ID = 16'h0000;
   localparam bit [15:0] TOP_TIME_LO = 16'h0001;
   localparam bit [15:0] TOP_TIME_HI = 16'h0002;
@@ -558,7 +562,7 @@
 
   // Both resets from time zero, then release
   task automatic start_test();
-    model = new(`LTA_LANES, 32, 2, 3);
+    model = new(`LTA_LANES, 32, LOCK_MARKERS, DROP_MISSES);
     for (int l = 0; l < `LTA_LANES; l++)
       new_lane(l, random.below(32));
     lane_on = 0;
@@ -884,10 +888,10 @@
     note("missed markers, drops, slips and field errors");
     push_missed(0, 1, 1);
     push_missed(1, 1, 1);
-    push_missed(2, 2, 1);
-    push_missed(3, 2, 1);
-    push_missed(4, 3, 0);
-    push_missed(5, 3, 1);
+    push_missed(2, DROP_MISSES - 1, 1);
+    push_missed(3, DROP_MISSES - 1, 1);
+    push_missed(4, DROP_MISSES, 0);
+    push_missed(5, DROP_MISSES, 1);
     for (int l = 6; l < 8; l++) begin
       spec = current_frame(l);
       spec.slip_symbols = l == 6 ? 37 : 70;
@@ -918,7 +922,7 @@
 
     note("a second round of misses on locked lanes");
     push_missed(0, 2, 1);
-    push_missed(9, 3, 1);
+    push_missed(9, DROP_MISSES, 1);
     run_cycles(800);
 
     for (int l = 0; l < `LTA_LANES; l++) begin
@@ -1237,10 +1241,10 @@
     // Lane 10 loses lock while its request waits, and times out while unlocked
 `ifdef LTA_TB_KR4
     if (script_base == 8)
-      for (int f = 6; f < 9; f++)
+      for (int f = 6; f < 6 + DROP_MISSES; f++)
         gen[2].script[f].miss_marker = 1;
 `else
-    for (int f = 6; f < 9; f++)
+    for (int f = 6; f < 6 + DROP_MISSES; f++)
       gen[10].script[f].miss_marker = 1;
 `endif
 
@@ -1370,7 +1374,7 @@
     end
 
     note("the final step of a lock is written when lock drops");
-    push_missed(1, 3, 0);
+    push_missed(1, DROP_MISSES, 0);
     while (model.lane[1].drops == 0)
       run_cycles(16);
     gen[1].step_toggle = 0;
@@ -2549,7 +2553,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
     random = new(seed * 31 + 5);
-    model = new(`LTA_LANES, 32, 2, 3);
+    model = new(`LTA_LANES, 32, LOCK_MARKERS, DROP_MISSES);
     $display("[0] %s: seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
 
     fork
