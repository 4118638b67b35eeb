diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -379,10 +379,13 @@
        ``TIMEOUT`` value of the cycle in which it starts, and a request that
        starts while ``TIMEOUT`` is 0 is not timed. A later write, also of 0,
        does not change the timeout of a waiting request.
-
-A request that changes from one active value to another before it is
-acknowledged is not judged in the base design. The B stepping flags it as a
-premature request in the reserved field of ``STATUS``.
+   * - premature request
+     - Before an acknowledge, the request changes to another active request
+       without first returning to hold.
+
+The premature request belongs to the B stepping. It sets the lane's bit in
+``STATUS`` bits 19:16 and has no bit in the event record, where the change
+of the control field already raises an event.
 
 A new request starts when the request becomes active from hold. It is
 acknowledged when the acknowledge rises (the opposite status changes from
@@ -599,8 +602,8 @@
      - W1C
      - 0
      - Sticky, one bit per local lane in each field: 3:0 parity error,
-       7:4 early release, 11:8 no hold, 15:12 timeout, 19:16 reserved
-       (reads 0), 23:20 lock lost. 31:24 read 0.
+       7:4 early release, 11:8 no hold, 15:12 timeout, 19:16 premature
+       request, 23:20 lock lost. 31:24 read 0.
    * - 0x001
      - ``TIMEOUT``
      - RW
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -186,8 +186,7 @@
      - Set if the acknowledge rises in this cycle, else cleared
      - Loaded with ``TIMEOUT`` and started, unless the acknowledge rises
    * - Changes to another active value
-     - No hold if the flag was set. Otherwise none in the base design, and
-       premature request in the B stepping.
+     - No hold if the flag was set, and premature request if it was not
      - Set if the acknowledge rises in this cycle, else cleared
      - Loaded with ``TIMEOUT`` and started, unless the acknowledge rises
    * - Stays active
@@ -1040,7 +1039,8 @@
 existing clock leaves and scan chains. Each change has an RTL patch in
 ``eco/`` that the build applies to a copy of the RTL, an equivalence proof of
 the changed layout against the patched RTL, and its own sign-off run at both
-levels.
+levels. This revision is the B stepping, which is the base with the
+premature request change applied.
 
 .. list-table::
    :header-rows: 1
@@ -1536,6 +1536,8 @@
 The self-checking testbench is written from the Interface page and checks the
 top against its own reference model. The lane-level bench of ``lta_quad``
 covers the search bound above at 8, 16 and 32 offsets under both lock rules.
+The premature run of the testbench changes requests before and after their
+acknowledge, and reads and clears the premature bits of ``STATUS``.
 The handshake model is run with ``make model``, and its page lists the
 sequences after a missed frame that the handshake run of the bench does not
 drive yet. The *Design review* page lists the findings on this plan and the
diff -ruN a/rtl/lta_pair_checker.v b/rtl/lta_pair_checker.v
--- a/rtl/lta_pair_checker.v
+++ b/rtl/lta_pair_checker.v
@@ -8,7 +8,8 @@
     input  wire [3:0]  coefficient_status,
     output wire [1:0]  early_release,
     output wire [1:0]  no_hold,
-    output wire [1:0]  timeout
+    output wire [1:0]  timeout,
+    output wire [1:0]  premature
 );
 
     genvar side;
@@ -35,6 +36,7 @@
             assign early_release[side] = previous_active & ~active & ~acknowledged;
             assign no_hold[side] = acknowledged & previous_active & new_request;
             assign timeout[side] = expired;
+            assign premature[side] = ~acknowledged & previous_active & new_request;
 
             // Handshake state
             always @(posedge clk) begin
diff -ruN a/rtl/lta_quad.v b/rtl/lta_quad.v
--- a/rtl/lta_quad.v
+++ b/rtl/lta_quad.v
@@ -59,6 +59,7 @@
     wire [3:0]   early_release;
     wire [3:0]   no_hold;
     wire [3:0]   timeout;
+    wire [3:0]   premature;
     wire [23:0]  timeout_cycles;
     wire [27:0]  lane_flags;
     wire [87:0]  lane_states;
@@ -114,7 +115,8 @@
                 .coefficient_status ({accepted_status[8*lane+9:8*lane+8], accepted_status[8*lane+1:8*lane]}),
                 .early_release      (early_release[lane+1:lane]),
                 .no_hold            (no_hold[lane+1:lane]),
-                .timeout            (timeout[lane+1:lane])
+                .timeout            (timeout[lane+1:lane]),
+                .premature          (premature[lane+1:lane])
             );
         end
     endgenerate
@@ -132,6 +134,7 @@
         .rs_ack         (rs_ack),
         .rs_rdata       (rs_rdata),
         .lane_flags     (lane_flags),
+        .premature      (premature),
         .lane_states    (lane_states),
         .word_counts    (word_counts),
         .step_errors    (step_errors),
diff -ruN a/rtl/lta_reg_slice.v b/rtl/lta_reg_slice.v
--- a/rtl/lta_reg_slice.v
+++ b/rtl/lta_reg_slice.v
@@ -11,6 +11,7 @@
     output reg          rs_ack,
     output reg  [31:0]  rs_rdata,
     input  wire [27:0]  lane_flags,
+    input  wire [3:0]   premature,
     input  wire [87:0]  lane_states,
     input  wire [127:0] word_counts,
     input  wire [63:0]  step_errors,
@@ -65,6 +66,7 @@
 
     // Sticky status
     reg  [19:0] sticky;
+    reg  [3:0]  premature_sticky;
     wire [3:0]  parity_set;
     wire [3:0]  early_set;
     wire [3:0]  no_hold_set;
@@ -85,7 +87,7 @@
 
     wire [19:0] status_set = {lock_lost_set, timeout_set, no_hold_set, early_set, parity_set};
     wire [19:0] status_clear = status_write ? {write_data[23:20], write_data[15:0]} : 20'd0;
-    wire [31:0] status_word = {8'd0, sticky[19:16], 4'd0, sticky[15:0]};
+    wire [31:0] status_word = {8'd0, sticky[19:16], premature_sticky, sticky[15:0]};
 
     always @(posedge clk) begin
         if (!reset_n)
@@ -94,6 +96,16 @@
             sticky <= (sticky & ~status_clear) | status_set;
     end
 
+    // Premature requests in the field that the base left reserved
+    wire [3:0] premature_clear = status_write ? write_data[19:16] : 4'd0;
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            premature_sticky <= 4'd0;
+        else
+            premature_sticky <= (premature_sticky & ~premature_clear) | premature;
+    end
+
     // Timeout setting
     wire timeout_clk;
 
diff -ruN a/tb/lta_ref_model.sv b/tb/lta_ref_model.sv
--- a/tb/lta_ref_model.sv
+++ b/tb/lta_ref_model.sv
@@ -574,12 +574,14 @@
     int early_count;
     int no_hold_count;
     int timeout_count;
+    int premature_count;
 
     function new();
       reset();
       early_count = 0;
       no_hold_count = 0;
       timeout_count = 0;
+      premature_count = 0;
     endfunction
 
     function void reset();
@@ -587,8 +589,8 @@
         variant[v] = '{default: 0};
     endfunction
 
-    // Verdict bits: 0 early release, 1 no hold, 2 timeout
-    function bit [2:0] step_variant(int v, longint ts, bit accepted, bit [4:0] new_request, bit ack_rise,
+    // Verdict bits: 0 early release, 1 no hold, 2 timeout, 3 premature request
+    function bit [3:0] step_variant(int v, longint ts, bit accepted, bit [4:0] new_request, bit ack_rise,
                                      int unsigned limit);
       checker_state c;
       bit renew_after_ack;
@@ -599,7 +601,7 @@
       bit was_active;
       bit now_active;
       bit expiry;
-      bit [2:0] verdict;
+      bit [3:0] verdict;
       c = variant[v];
       renew_after_ack = v[0];
       ack_first = v[1];
@@ -641,6 +643,7 @@
               c.timed_out = 0;
             end
           end else begin
+            verdict[3] = 1;
             c.timer_on = 1;
             c.timer_start = ts;
             if (!single_timeout)
@@ -662,8 +665,8 @@
     localparam int SPEC_READING = 5;
 
     function void step(longint ts, bit accepted, bit [4:0] new_request, bit ack_rise, int unsigned limit,
-                       output bit [2:0] always_set, output bit [2:0] any_set);
-      bit [2:0] verdict;
+                       output bit [3:0] always_set, output bit [3:0] any_set);
+      bit [3:0] verdict;
       verdict = step_variant(SPEC_READING, ts, accepted, new_request, ack_rise, limit);
       always_set = verdict;
       any_set = verdict;
@@ -673,6 +676,8 @@
         no_hold_count++;
       if (always_set[2])
         timeout_count++;
+      if (always_set[3])
+        premature_count++;
     endfunction
 
     function bit pending();
@@ -840,8 +845,8 @@
     // One core cycle of every lane
     function void step(longint cycle, longint ts, bit [15:0] valid, bit [1023:0] data);
       lane_result result[16];
-      bit [2:0] always_set[16];
-      bit [2:0] any_set[16];
+      bit [3:0] always_set[16];
+      bit [3:0] any_set[16];
       bit ack_rise;
       bit [63:0] record;
       bit [63:0] care;
@@ -891,7 +896,7 @@
           status_value[q][l % 4] = 1;
           status_raised[q][l % 4] = 1;
         end
-        for (int v = 0; v < 3; v++) begin
+        for (int v = 0; v < 4; v++) begin
           if (always_set[l][v])
             status_value[q][4 + 4 * v + l % 4] = 1;
           else if (any_set[l][v])
@@ -908,8 +913,8 @@
       // Queue the events
       for (int l = 0; l < lanes; l++) begin
         mandatory = result[l].lock_changed || result[l].field_changed || result[l].control_parity ||
-                    result[l].status_parity || result[l].step_end || always_set[l] != 0;
-        possible = any_set[l] != 0;
+                    result[l].status_parity || result[l].step_end || always_set[l][2:0] != 0;
+        possible = any_set[l][2:0] != 0;
         if (!mandatory && !possible)
           continue;
         entry.record = '0;
@@ -921,13 +926,13 @@
         entry.record[23] = result[l].field_changed;
         entry.record[24] = result[l].control_parity;
         entry.record[25] = result[l].status_parity;
-        entry.record[28:26] = always_set[l];
+        entry.record[28:26] = always_set[l][2:0];
         entry.record[29] = result[l].step_end;
         entry.record[35:32] = l;
         entry.record[111:64] = ts[47:0];
         entry.care = '1;
         entry.care[36] = 0;
-        entry.care[28:26] = ~(any_set[l] ^ always_set[l]);
+        entry.care[28:26] = ~(any_set[l][2:0] ^ always_set[l][2:0]);
         if (lane[l].state == SEARCH)
           entry.care[20:16] = 0;
         entry.cycle = cycle;
@@ -1312,9 +1317,7 @@
           bit_seen_one |= {8'h0, s.status[q]} | ~{8'hFF, s.status_care[q]};
           bit_seen_zero |= ~{8'h0, s.status[q]} | ~{8'hFF, s.status_care[q]};
         end
-        bit_seen_one[19:16] = '0;
         bit_seen_one[31:24] = '0;
-        bit_seen_zero[19:16] = '1;
         bit_seen_zero[31:24] = '1;
         expected = $sformatf("bits that can be one %08h, bits that can be zero %08h", bit_seen_one, bit_seen_zero);
         return (value & ~bit_seen_one) == 0 && (~value & ~bit_seen_zero) == 0;
diff -ruN a/tb/lta_top_tb.sv b/tb/lta_top_tb.sv
--- a/tb/lta_top_tb.sv
+++ b/tb/lta_top_tb.sv
@@ -1310,6 +1310,86 @@
   endtask
 
   //--------------------------------------------------------------------------------------------------------------
+  // Premature requests and their STATUS bits
+
+  task automatic test_premature();
+    bit [31:0] value;
+    start_test();
+    for (int l = 0; l < 16; l++)
+      new_lane(l, (7 * l + 2) % 32);
+    all_valid(100);
+    lane_on = 16'hFFFF;
+    run_cycles(200);
+
+    note("program TIMEOUT");
+    write_reg(partition_address(0, 1), 120);
+
+    // Lanes 0 and 1: the request changes before the acknowledge
+    add_control(0, INC, 3);
+    add_control(0, DEC, 3);
+    add_control(0, HOLD, 4);
+    add_status(1, 8'h00, 10);
+
+    // Lanes 2 and 3: the same change after the acknowledge is a no hold
+    add_control(2, INC, 3);
+    add_control(2, DEC, 3);
+    add_control(2, HOLD, 4);
+    add_status(3, 8'h00, 1);
+    add_status(3, 8'h01, 2);
+    add_status(3, 8'h00, 7);
+
+    // Lanes 4 and 5: two changes before the acknowledge, the second of the select alone
+    add_control(5, DEC, 2);
+    add_control(5, INC, 2);
+    add_control(5, 8'h09, 3);
+    add_control(5, HOLD, 3);
+    add_status(4, 8'h00, 5);
+    add_status(4, 8'h01, 2);
+    add_status(4, 8'h00, 3);
+    commit_scripts();
+
+    note("premature scripts run");
+    run_cycles(400);
+    for (int q = 0; q < 4; q++)
+      check_reg(partition_address(q, 0));
+
+    note("read the premature bits");
+    read_reg(partition_address(0, 0), value);
+    if (value[19:16] != 4'b0001)
+      report_error($sformatf("STATUS of partition 0 is %08h, expected premature bits 0001", value));
+    if (!value[10])
+      report_error($sformatf("STATUS of partition 0 is %08h, expected the no hold of lane 2", value));
+    read_reg(partition_address(1, 0), value);
+    if (value[19:16] != 4'b0010)
+      report_error($sformatf("STATUS of partition 1 is %08h, expected premature bits 0010", value));
+
+    note("clear the other fields, then the premature bits");
+    write_reg(partition_address(0, 0), 32'h00F0_FFFF);
+    read_reg(partition_address(0, 0), value);
+    if (value[19:16] != 4'b0001)
+      report_error($sformatf("STATUS of partition 0 is %08h after clearing the other fields", value));
+    write_reg(partition_address(0, 0), 32'h000E_0000);
+    read_reg(partition_address(0, 0), value);
+    if (value[16] != 1'b1)
+      report_error($sformatf("STATUS of partition 0 is %08h after clearing the bits of lanes 1 to 3", value));
+    for (int q = 0; q < 2; q++) begin
+      write_reg(partition_address(q, 0), 32'h000F_0000);
+      read_reg(partition_address(q, 0), value);
+      if (value[19:16] != 0)
+        report_error($sformatf("STATUS of partition %0d keeps premature bits %08h after clearing", q, value));
+    end
+
+    drain("premature requests");
+    check_quiet_top();
+
+    expect_count("premature requests on lane 0", model.handshake[0].premature_count, 1);
+    expect_count("no-hold verdicts on lane 2", model.handshake[2].no_hold_count, 1);
+    expect_count("premature requests on lane 5", model.handshake[5].premature_count, 2);
+    if (model.handshake[2].premature_count != 0)
+      report_error("lane 2 gave a premature request after its acknowledge in the model");
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------
   // History records through the register port
 
   task automatic read_entry(int l, int entry, output bit [63:0] record);
@@ -2577,6 +2657,7 @@
       "lock": test_lock();
       "fields": test_fields();
       "handshake": test_handshake();
+      "premature": test_premature();
       "history": test_history();
       "timestamp": test_timestamp();
       "stream": test_stream();
