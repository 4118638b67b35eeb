diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -600,7 +600,7 @@
      - 0
      - Sticky, one bit per local lane in each field: 3:0 parity error,
        7:4 early release, 11:8 no hold, 15:12 timeout, 19:16 reserved
-       (reads 0), 23:20 lock lost. 31:24 read 0.
+       (reads 0), 23:20 lock lost, 27:24 lock acquired. 31:28 read 0.
    * - 0x001
      - ``TIMEOUT``
      - RW
@@ -644,6 +644,21 @@
      - Bits 63:32 of the holding register. The entry bits of this address
        are not used.
 
+The lock-acquired field belongs to the C stepping, which revises the register
+map of the base design, where bits 27:24 read 0. The C stepping does not
+include the B stepping's bits 19:16. A lane's bit is set two ``clk_core``
+cycles after its locked bit (``LANE_STATE`` bit 5) rises, from the lock change
+of the lane's event register, which lasts one cycle. A write of one clears it.
+A read therefore shows every lock that the lane gained since you last cleared
+the bit, including a lock that was lost again before the read. The bit is
+write-one-to-clear, so a write-back of the value that you read keeps a lock
+gained between the read and the write when the lane's bit read 0, and clears
+it with the bit when the bit read 1.
+
+The block's ``ID`` register is the same in every stepping, because the top is
+not changed by a metal-only revision. Take the stepping from the chip's own
+revision register.
+
 A ``STATUS`` or ``OVERFLOW`` bit that is set in the same cycle as a write of
 one to it stays set. A history read that meets a record write of the same
 lane waits one cycle, and a record write between the two reads of a record
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1034,13 +1034,15 @@
 Late changes
 ------------
 
-Two changes follow the netlist freeze. Each is a script on the routed base
-``lta_quad`` database, applied to the base on its own, with at most 400 cells
-added or moved. The top and the clock tree stay frozen, and new flops join
-existing clock leaves and scan chains. Each change has an RTL patch in
+Three changes follow the netlist freeze. Each is a script on the routed base
+``lta_quad`` database, applied to the base on its own. The lock rule and the
+premature request add at most 400 cells, whose new flops join existing clock
+leaves and scan chains. The lock-acquired change adds no cell: it rewires the
+base's spare cells by metal only. The top and the clock tree stay frozen. Each change has an RTL patch in
 ``eco/`` that the build applies to a copy of the RTL, an equivalence proof of
 the changed layout against the patched RTL, and its own sign-off run at both
-levels.
+levels. This revision is the C stepping, which is the base with the
+lock-acquired change applied.
 
 .. list-table::
    :header-rows: 1
@@ -1059,6 +1061,16 @@
      - ``STATUS`` bits 19:16 of the partition, reserved and read as zero in
        the base, with four new flops and the detection beside each pair
        checker.
+   * - Lock acquired (C stepping)
+     - A lane whose locked bit rises sets a sticky, write-one-to-clear bit
+       for its lane, so that software sees every lock gained since it last
+       cleared the bit, including one that was lost again. A lock gained
+       between a read and a write-back of a bit that read 1 is cleared with
+       it.
+     - ``STATUS`` bits 27:24 of the partition, read as zero in the base,
+       built from the spares of the register slice's sets: four sticky flops,
+       four flops for their clear bits of the write data, and their gates.
+       It does not include the B stepping's bits 19:16.
 
 The premature request is the case that the base pair checker leaves unjudged,
 and its rule in the same-cycle cases is given in the pair-checker section
@@ -1536,6 +1548,9 @@
 The self-checking testbench is written from the Interface page and checks the
 top against its own reference model. The lane-level bench of ``lta_quad``
 covers the search bound above at 8, 16 and 32 offsets under both lock rules.
+The lock_acquired run of the testbench sets, holds and clears the lock-acquired
+bits of every lane, and times one lock of each lane into the cycle of a
+clearing write.
 The handshake model is run with ``make model``, and its page lists the
 sequences after a missed frame that the handshake run of the bench does not
 drive yet. The *Design review* page lists the findings on this plan and the
diff -ruN a/rtl/lta_quad.v b/rtl/lta_quad.v
--- a/rtl/lta_quad.v
+++ b/rtl/lta_quad.v
@@ -14,7 +14,7 @@
     input  wire         rs_we,
     input  wire [11:0]  rs_addr,
     // verilator lint_off UNUSEDSIGNAL
-    // Bits 31:24 of every partition register are read-only.
+    // Bits 31:28 of every partition register are read-only.
     input  wire [31:0]  rs_wdata,
     // verilator lint_on UNUSEDSIGNAL
     output wire         rs_ack,
@@ -128,7 +128,7 @@
         .rs_req         (rs_req),
         .rs_we          (rs_we),
         .rs_addr        (rs_addr),
-        .rs_wdata       (rs_wdata[23:0]),
+        .rs_wdata       (rs_wdata[27:0]),
         .rs_ack         (rs_ack),
         .rs_rdata       (rs_rdata),
         .lane_flags     (lane_flags),
diff -ruN a/rtl/lta_reg_slice.v b/rtl/lta_reg_slice.v
--- a/rtl/lta_reg_slice.v
+++ b/rtl/lta_reg_slice.v
@@ -7,7 +7,7 @@
     input  wire         rs_req,
     input  wire         rs_we,
     input  wire [11:0]  rs_addr,
-    input  wire [23:0]  rs_wdata,
+    input  wire [27:0]  rs_wdata,
     output reg          rs_ack,
     output reg  [31:0]  rs_rdata,
     input  wire [27:0]  lane_flags,
@@ -43,10 +43,18 @@
         if (rs_req) begin
             write <= rs_we;
             address <= rs_addr;
-            write_data <= rs_wdata;
+            write_data <= rs_wdata[23:0];
         end
     end
 
+    // Sample the lock-acquired clear bits at every edge. The request flop samples
+    // rs_req at the same edge, so a sample is used only with its own request.
+    reg [3:0] lock_acquired_data;
+
+    always @(posedge clk) begin
+        lock_acquired_data <= rs_wdata[27:24];
+    end
+
     // Address decode
     wire [3:0] lane_field = address[7:4];
     wire [1:0] lane_index = lane_field[1:0] - 2'd1;
@@ -65,11 +73,13 @@
 
     // Sticky status
     reg  [19:0] sticky;
+    reg  [3:0]  lock_acquired;
     wire [3:0]  parity_set;
     wire [3:0]  early_set;
     wire [3:0]  no_hold_set;
     wire [3:0]  timeout_set;
     wire [3:0]  lock_lost_set;
+    wire [3:0]  lock_acquired_set;
 
     genvar lane;
     generate
@@ -80,12 +90,13 @@
             assign early_set[lane] = flags[4];
             assign parity_set[lane] = flags[3] | flags[2];
             assign lock_lost_set[lane] = flags[1] & ~flags[0];
+            assign lock_acquired_set[lane] = flags[1] & flags[0];
         end
     endgenerate
 
     wire [19:0] status_set = {lock_lost_set, timeout_set, no_hold_set, early_set, parity_set};
     wire [19:0] status_clear = status_write ? {write_data[23:20], write_data[15:0]} : 20'd0;
-    wire [31:0] status_word = {8'd0, sticky[19:16], 4'd0, sticky[15:0]};
+    wire [31:0] status_word = {4'd0, lock_acquired, sticky[19:16], 4'd0, sticky[15:0]};
 
     always @(posedge clk) begin
         if (!reset_n)
@@ -94,6 +105,16 @@
             sticky <= (sticky & ~status_clear) | status_set;
     end
 
+    // Set and clear the lock-acquired bits
+    wire [3:0] lock_acquired_clear = status_write ? lock_acquired_data : 4'd0;
+
+    always @(posedge clk) begin
+        if (!reset_n)
+            lock_acquired <= 4'd0;
+        else
+            lock_acquired <= (lock_acquired & ~lock_acquired_clear) | lock_acquired_set;
+    end
+
     // Timeout setting
     wire timeout_clk;
 
diff -ruN a/tb/lta_ref_model.sv b/tb/lta_ref_model.sv
--- a/tb/lta_ref_model.sv
+++ b/tb/lta_ref_model.sv
@@ -700,9 +700,9 @@
     bit [31:0] word_count[16];
     bit [15:0] step_errors[16];
     bit [16:0] hist_ptr[16];
-    bit [23:0] status[4];
-    bit [23:0] status_care[4];
-    bit [23:0] status_raised[4];
+    bit [27:0] status[4];
+    bit [27:0] status_care[4];
+    bit [27:0] status_raised[4];
   } snapshot;
 
   // History entry with the value it held before its last write
@@ -722,9 +722,9 @@
     lane_model lane[16];
     pair_checker handshake[16];
     bit [23:0] timeout[4];
-    bit [23:0] status_value[4];
-    bit [23:0] status_care[4];
-    bit [23:0] status_raised[4];
+    bit [27:0] status_value[4];
+    bit [27:0] status_care[4];
+    bit [27:0] status_raised[4];
     bit [15:0] event_enable;
     bit settled;
     longint enable_unsure_until[16];
@@ -793,7 +793,7 @@
       for (int q = 0; q < 4; q++) begin
         timeout[q] = 0;
         status_value[q] = 0;
-        status_care[q] = 24'hFFFFFF;
+        status_care[q] = 28'hFFFFFFF;
         status_raised[q] = 0;
       end
       settled = 1;
@@ -903,6 +903,10 @@
           status_value[q][20 + l % 4] = 1;
           status_raised[q][20 + l % 4] = 1;
         end
+        if (result[l].lock_changed && lane[l].locked()) begin
+          status_value[q][24 + l % 4] = 1;
+          status_raised[q][24 + l % 4] = 1;
+        end
       end
 
       // Queue the events
@@ -1176,7 +1180,7 @@
             report_error($sformatf("bench: TIMEOUT of partition %0d written while lane %0d waits", q, l));
         timeout[q] = data[23:0];
       end else if (local_address == 12'h000) begin
-        for (int b = 0; b < 24; b++) begin
+        for (int b = 0; b < 28; b++) begin
           if (data[b]) begin
             if (status_raised_since(q, b, from_cycle - REGISTER_LAG))
               status_care[q][b] = 0;
@@ -1304,18 +1308,18 @@
       if (local_address == 12'h000) begin
         bit_seen_one = 0;
         bit_seen_zero = 0;
-        mask = 32'h00FFFFFF;
+        mask = 32'h0FFFFFFF;
         for (longint c = from_cycle - REGISTER_LAG; c <= to_cycle; c++) begin
           s = ring[c % SNAPSHOTS];
           if (s.cycle != c || !s.valid)
             continue;
-          bit_seen_one |= {8'h0, s.status[q]} | ~{8'hFF, s.status_care[q]};
-          bit_seen_zero |= ~{8'h0, s.status[q]} | ~{8'hFF, s.status_care[q]};
+          bit_seen_one |= {4'h0, s.status[q]} | ~{4'hF, s.status_care[q]};
+          bit_seen_zero |= ~{4'h0, s.status[q]} | ~{4'hF, s.status_care[q]};
         end
         bit_seen_one[19:16] = '0;
-        bit_seen_one[31:24] = '0;
+        bit_seen_one[31:28] = '0;
         bit_seen_zero[19:16] = '1;
-        bit_seen_zero[31:24] = '1;
+        bit_seen_zero[31:28] = '1;
         expected = $sformatf("bits that can be one %08h, bits that can be zero %08h", bit_seen_one, bit_seen_zero);
         return (value & ~bit_seen_one) == 0 && (~value & ~bit_seen_zero) == 0;
       end
diff -ruN a/tb/lta_top_tb.sv b/tb/lta_top_tb.sv
--- a/tb/lta_top_tb.sv
+++ b/tb/lta_top_tb.sv
@@ -131,8 +131,13 @@
   int backlog_transfers;
   bit lane_trace_on = 0;
   bit [3:0] lane_trace[$];
+  realtime core_edge_time;
   event core_tick;
 
+  // Lanes held back from the word whose marker test locks them, each until its release edge
+  bit [15:0] lock_hold;
+  longint lock_release_edge[16];
+
   // Inputs of the next clk_core edge, driven by continuous assignment because Verilator 5.046 lost
   // blocking assignments to the DUT inputs made inside the cycle task
   bit ready_next;
@@ -198,8 +203,10 @@
     end
   endtask
 
-  always @(posedge clk_core)
+  always @(posedge clk_core) begin
     posedges = posedges + 1;
+    core_edge_time = $realtime;
+  end
 
   always @(negedge rst_core_n) begin
     fall_edge = posedges;
@@ -255,6 +262,13 @@
     return "met by the reset";
   endfunction
 
+  // Whether the next word of a lane would make the marker test that locks it, and must wait for its edge
+  function automatic bit lock_held(int l);
+    if (!lock_hold[l] || model.lane[l].state != CONFIRM || model.lane[l].since != 15)
+      return 0;
+    return model.lane[l].markers + 1 >= model.lane[l].lock_markers && posedges + 1 != lock_release_edge[l];
+  endfunction
+
   // One clk_core cycle: judge outputs, drive inputs, step the model
   task automatic core_cycle();
     bit pair_valid;
@@ -326,7 +340,7 @@
       pair_valid = valid_percent[p] >= 100 || random.chance(valid_percent[p]);
       for (int d = 0; d < 2; d++) begin
         l = 2 * p + d;
-        if (lane_on[l] && pair_valid) begin
+        if (lane_on[l] && pair_valid && !lock_held(l)) begin
           valid_next = valid_next | (16'b1 << l);
           data_next[64 * l +: 64] = gen[l].next_word();
         end else begin
@@ -1310,6 +1324,198 @@
   endtask
 
   //--------------------------------------------------------------------------------------------------------------
+  // Lock-acquired bits of STATUS
+
+  // Edges from the one that samples a lane's locking word to the one that sets its lock-acquired bit
+  // (stages 1 to 5, the event register and the STATUS flop), and from the first clk_core edge after
+  // the crossing's request flop rises to the one at which the write clears STATUS (the synchronizer,
+  // the decoder's request register, the register slice's request flop and the STATUS flop)
+  localparam int LOCK_TO_STATUS = 8;
+  localparam int REQUEST_TO_CLEAR = 5;
+
+  task automatic park_lanes(bit [15:0] lanes);
+    bit parked;
+    lock_hold = lock_hold | lanes;
+    lane_on = lane_on | lanes;
+    for (int i = 0; i < 3000; i++) begin
+      parked = 1;
+      for (int l = 0; l < 16; l++)
+        if (lanes[l] && !lock_held(l))
+          parked = 0;
+      if (parked)
+        return;
+      @(core_tick);
+    end
+    report_error($sformatf("scenario not reached: lanes %04h not held before their lock", lanes));
+  endtask
+
+  // Write ones to the lock-acquired bits of partition q, and release its four held lanes so that their
+  // locks reach STATUS at the clearing edge plus lead. The requester raises reg_req at the falling clk_reg
+  // edge after the request is posted, and the crossing samples it half a clk_reg period later, so the
+  // bench knows the clk_core edge of the clear from its own clocks. It posts the request only when that
+  // sample is more than a tenth of a period away from a clk_core edge, to keep the count exact.
+  task automatic timed_clear(int q, int lead);
+    realtime raise_time;
+    real edges;
+    real fraction;
+    longint clear_edge;
+    longint word_edge;
+    int locks[4];
+    do begin
+      @(negedge clk_reg);
+      #1.0;
+      raise_time = $realtime + 9.0;
+      edges = (raise_time + 5.0 - core_edge_time) / core_period;
+      fraction = edges - $floor(edges);
+    end while (fraction < 0.1 || fraction > 0.9);
+    clear_edge = posedges + longint'($floor(edges)) + 1 + REQUEST_TO_CLEAR;
+    word_edge = clear_edge + lead - LOCK_TO_STATUS;
+    if (word_edge <= posedges + 1)
+      report_error($sformatf("bench: the lock of partition %0d can no longer meet edge %0d", q, clear_edge));
+    for (int i = 0; i < 4; i++) begin
+      lock_release_edge[4 * q + i] = word_edge;
+      locks[i] = model.lane[4 * q + i].locks;
+    end
+    write_reg(partition_address(q, 0), 32'h0F00_0000);
+    if (reg_raise_time != raise_time)
+      report_error($sformatf("bench: reg_req rose at %0.3f ns, expected %0.3f ns", reg_raise_time, raise_time));
+    for (int i = 0; i < 4; i++) begin
+      if (model.lane[4 * q + i].locks != locks[i] + 1)
+        report_error($sformatf("bench: lane %0d did not lock at edge %0d", 4 * q + i, word_edge));
+      lock_hold[4 * q + i] = 0;
+    end
+  endtask
+
+  task automatic expect_lock_acquired(int q, bit [3:0] want, string what);
+    bit [31:0] value;
+    read_reg(partition_address(q, 0), value);
+    if (value[27:24] !== want || value[31:28] !== 0)
+      report_error($sformatf("cycle %0d: STATUS of partition %0d is %08h %s, expected bits 27:24 %04b", cycle, q,
+                             value, what, want));
+  endtask
+
+  task automatic expect_locked(int l, bit want);
+    bit [31:0] value;
+    read_reg(lane_address(l, 0), value);
+    if (value[5] !== want)
+      report_error($sformatf("cycle %0d: LANE_STATE of lane %0d is %08h, expected locked %0d", cycle, l, value, want));
+  endtask
+
+  task automatic drop_lanes(bit [15:0] lanes);
+    int drops[16];
+    bit done;
+    for (int l = 0; l < 16; l++) begin
+      drops[l] = model.lane[l].drops;
+      if (lanes[l])
+        push_missed(l, model.lane[l].drop_misses, 0);
+    end
+    for (int i = 0; i < 3000; i++) begin
+      done = 1;
+      for (int l = 0; l < 16; l++)
+        if (lanes[l] && model.lane[l].drops == drops[l])
+          done = 0;
+      if (done)
+        return;
+      @(core_tick);
+    end
+    report_error($sformatf("scenario not reached: lanes %04h did not drop lock", lanes));
+  endtask
+
+  task automatic test_lock_acquired();
+    bit [15:0] lanes;
+    bit [3:0] remaining[4];
+    int drops[16];
+    start_test();
+    for (int l = 0; l < 16; l++)
+      new_lane(l, (3 * l + 1) % 32);
+    all_valid(100);
+
+    note("lanes held before their first lock");
+    park_lanes(16'hFFFF);
+    run_cycles(40);
+    for (int q = 0; q < 4; q++)
+      expect_lock_acquired(q, 4'b0000, "before any lock");
+    for (int l = 0; l < 16; l += 5)
+      expect_locked(l, 0);
+
+    note("locks set in the cycle of a clearing write");
+    for (int q = 0; q < 4; q++) begin
+      timed_clear(q, 0);
+      expect_lock_acquired(q, 4'b1111, "after locks that met the clear");
+      for (int l = 4 * q; l < 4 * q + 4; l++)
+        expect_locked(l, 1);
+    end
+
+    note("held while the locks stay, and cleared by a write of one");
+    run_cycles(300);
+    for (int q = 0; q < 4; q++) begin
+      expect_lock_acquired(q, 4'b1111, "with the locks held");
+      write_reg(partition_address(q, 0), 32'h00FF_FFFF);
+      expect_lock_acquired(q, 4'b1111, "after clearing the other fields");
+      write_reg(partition_address(q, 0), 32'hF000_0000);
+      expect_lock_acquired(q, 4'b1111, "after a write to bits 31:28");
+    end
+    for (int q = 0; q < 4; q++)
+      remaining[q] = 4'b1111;
+    for (int i = 0; i < 4; i++)
+      for (int q = 0; q < 4; q++) begin
+        remaining[q][(i + q) % 4] = 0;
+        write_reg(partition_address(q, 0), 32'h0100_0000 << ((i + q) % 4));
+        expect_lock_acquired(q, remaining[q], $sformatf("after clearing lane %0d", (i + q) % 4));
+      end
+    run_cycles(200);
+    for (int q = 0; q < 4; q++)
+      expect_lock_acquired(q, 4'b0000, "with the locks held after clearing");
+
+    note("locks set one cycle before a clearing write");
+    drop_lanes(16'hFFFF);
+    park_lanes(16'hFFFF);
+    for (int q = 0; q < 4; q++) begin
+      write_reg(partition_address(q, 0), 32'h00F0_0000);
+      timed_clear(q, -1);
+      expect_lock_acquired(q, 4'b0000, "after locks one cycle ahead of the clear");
+    end
+
+    note("locks gained and lost before the read");
+    lanes = 16'b1010_0101_1100_0011;
+    drop_lanes(lanes);
+    lane_on = ~lanes;
+    for (int l = 0; l < 16; l++)
+      drops[l] = model.lane[l].drops;
+    for (int q = 0; q < 4; q++)
+      write_reg(partition_address(q, 0), 32'h0FF0_0000);
+    lane_on = 16'hFFFF;
+    for (int i = 0; i < 3000 && lanes != 0; i++) begin
+      @(core_tick);
+      for (int l = 0; l < 16; l++) begin
+        if (lanes[l] && model.lane[l].locked() && gen[l].script.size() == 0)
+          push_missed(l, model.lane[l].drop_misses, 0);
+        if (lanes[l] && model.lane[l].drops > drops[l]) begin
+          lane_on[l] = 0;
+          lanes[l] = 0;
+        end
+      end
+    end
+    if (lanes != 0)
+      report_error($sformatf("scenario not reached: lanes %04h did not lock and drop again", lanes));
+    run_cycles(40);
+    lanes = 16'b1010_0101_1100_0011;
+    for (int q = 0; q < 4; q++)
+      expect_lock_acquired(q, lanes[4 * q +: 4], "after locks gained and lost");
+    for (int l = 0; l < 16; l++)
+      expect_locked(l, !lanes[l]);
+
+    note("core reset");
+    lane_on = 0;
+    core_reset_pulse(16);
+    run_cycles(40);
+    for (int q = 0; q < 4; q++)
+      expect_lock_acquired(q, 4'b0000, "after the core reset");
+    drain("lock-acquired checks");
+    check_quiet_top();
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------
   // History records through the register port
 
   task automatic read_entry(int l, int entry, output bit [63:0] record);
@@ -2512,6 +2718,10 @@
     pending_write = 0;
     pending_address = 0;
     pending_data = 0;
+    core_edge_time = 0;
+    lock_hold = 0;
+    for (int l = 0; l < 16; l++)
+      lock_release_edge[l] = -1;
     reg_result = 0;
     reg_from = 0;
     reg_to = 0;
@@ -2577,6 +2787,7 @@
       "lock": test_lock();
       "fields": test_fields();
       "handshake": test_handshake();
+      "lock_acquired": test_lock_acquired();
       "history": test_history();
       "timestamp": test_timestamp();
       "stream": test_stream();
