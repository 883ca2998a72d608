diff --git a/tests/back/tb_back.sv b/tests/back/tb_back.sv
index 75c91a2..6c1cf6a 100644
--- a/tests/back/tb_back.sv
+++ b/tests/back/tb_back.sv
@@ -227,6 +227,21 @@ module tb_back;
 
   // residual errors of the next segment in consecutive columns from this one, instead of random columns
   int error_column_first = -1;
+  // Columns for the fail log, each in the ratio of one of three patterns and scaled at random. At
+  // n = 8: errors 01 : A1 : E7 at pages 2, 4 and 5 give L = 2 and no root, 01 : 82 : 09 there give
+  // sigma = (1 + a^3 x)^2 with one root, and at P = 2 errors 04 : 01 at pages 0 and 1 give L = 1
+  // and sigma = 1.
+  localparam int PATTERN_NONE = 0;
+  localparam int PATTERN_SHORT = 1;
+  localparam int PATTERN_REPEATED = 2;
+  localparam int PATTERN_VANISHING = 3;
+  int pattern = PATTERN_NONE;
+
+  // expected fail log: the entries held, the dropped count, and for each logged column, by tag and
+  // column, 0 where it is held or else its place among the dropped ones
+  logic [23:0] log_model [$];
+  int          log_dropped = 0;
+  int          log_fate [logic [17:0]];
 
   task automatic segment(int n, int parity, logic [31:0] mask, int tag, int ctx, int error_columns,
                          int errors_per_column);
@@ -263,6 +278,27 @@ module tb_back;
         while (err_value[0][c] != 0 || err_value[1][c] != 0 || err_value[2][c] != 0 ||
                err_value[3][c] != 0 || err_value[4][c] != 0 || err_value[5][c] != 0);
       placed = 0;
+      if (pattern != PATTERN_NONE) begin
+        int scale;
+        scale = $urandom_range(1, 255);
+        case (pattern)
+          PATTERN_SHORT: begin
+            err_value[2][c] = scale;
+            err_value[4][c] = mul(scale, 'hA1);
+            err_value[5][c] = mul(scale, 'hE7);
+          end
+          PATTERN_REPEATED: begin
+            err_value[2][c] = scale;
+            err_value[4][c] = mul(scale, 'h82);
+            err_value[5][c] = mul(scale, 'h09);
+          end
+          default: begin
+            err_value[0][c] = mul(scale, 'h04);
+            err_value[1][c] = scale;
+          end
+        endcase
+        placed = errors_per_column;
+      end
       while (placed < errors_per_column) begin
         int p;
         p = $urandom_range(0, n - 1);
@@ -312,6 +348,15 @@ module tb_back;
         end else begin
           expect_rec.push_back({7'(tag), 1'b1, 8'd0, 11'(c), 5'd0});
           rec_total++;
+          if (pattern != PATTERN_NONE) begin
+            if (log_model.size() < 16) begin
+              log_model.push_back({7'(tag), 6'(ctx), 11'(c)});
+              log_fate[{7'(tag), 11'(c)}] = 0;
+            end else begin
+              log_dropped++;
+              log_fate[{7'(tag), 11'(c)}] = log_dropped;
+            end
+          end
           for (int p = 0; p < n; p++)
             page_out[p][c] = 8'd0;
           want_col_uncorrectable++;
@@ -453,6 +498,35 @@ module tb_back;
     end
   end
 
+  // A logged column's entry, or its count as dropped, must be in the log no later than the cycle in
+  // which its record is first offered. A record is offered again while the last edge did not take it.
+  logic offered_before = 1'b0;
+  int   first_offers_logged = 0;
+
+  always @(posedge core_clk)
+    offered_before <= rec_valid && !rec_ready;
+
+  always @(negedge core_clk) begin
+    if (core_rst_n && rec_valid && !offered_before && rec_data[24] && rec_data[23:16] == 8'd0 &&
+        log_fate.exists({rec_data[31:25], rec_data[15:5]})) begin
+      int fate;
+      logic found;
+      fate = log_fate[{rec_data[31:25], rec_data[15:5]}];
+      found = 1'b0;
+      for (int i = 0; i < int'(dut.u_fail_log.count); i++) begin
+        if (dut.u_fail_log.entry[4'(dut.u_fail_log.head + 4'(i))][10:0] == rec_data[15:5] &&
+            dut.u_fail_log.entry[4'(dut.u_fail_log.head + 4'(i))][23:17] == rec_data[31:25])
+          found = 1'b1;
+      end
+      if (fate == 0 ? !found : int'(dut.u_fail_log.dropped) < fate) begin
+        $display("ERROR column %0d of tag %0d is not in the fail log when its record is first offered, cycle %0d",
+                 rec_data[15:5], rec_data[31:25], cycle);
+        errors++;
+      end
+      first_offers_logged++;
+    end
+  end
+
   // No valid output may be unknown once out of reset.
   always @(negedge core_clk) begin
     if (core_rst_n && cycle > 8 && ($isunknown(rec_valid) || $isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))) begin
@@ -510,31 +584,6 @@ module tb_back;
     s_axil_rready = 1'b0;
   endtask
 
-  task automatic axil_write(logic [11:0] address, logic [31:0] data);
-    bit aw_hit;
-    bit w_hit;
-    @(negedge cfg_clk);
-    s_axil_awaddr = address;
-    s_axil_awvalid = 1'b1;
-    s_axil_wdata = data;
-    s_axil_wstrb = 4'hF;
-    s_axil_wvalid = 1'b1;
-    s_axil_bready = 1'b1;
-    while (s_axil_awvalid || s_axil_wvalid) begin
-      #0.5;
-      aw_hit = s_axil_awvalid && s_axil_awready;
-      w_hit = s_axil_wvalid && s_axil_wready;
-      @(negedge cfg_clk);
-      if (aw_hit)
-        s_axil_awvalid = 1'b0;
-      if (w_hit)
-        s_axil_wvalid = 1'b0;
-    end
-    while (!s_axil_bvalid)
-      @(negedge cfg_clk);
-    @(negedge cfg_clk);
-  endtask
-
   task automatic check_register(string name, logic [11:0] address, int want);
     logic [31:0] got;
     axil_read(address, got);
@@ -546,7 +595,7 @@ module tb_back;
     end
   endtask
 
-  // counts of part 4 start from a cleared block
+  // counts of part 5 start from a cleared block
   int done_base = 0;
 
   task automatic zero_counts();
@@ -571,7 +620,7 @@ module tb_back;
     end
   endtask
 
-  // the done count of part 4 reaches count within limit cycles
+  // the done count of part 5 reaches count within limit cycles
   task automatic expect_done(int count, int limit, string what);
     int waited;
     waited = 0;
@@ -585,6 +634,63 @@ module tb_back;
     end
   endtask
 
+  task automatic axil_write(logic [11:0] address, logic [31:0] data);
+    logic aw_taken;
+    logic w_taken;
+    @(negedge cfg_clk);
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    while (s_axil_awvalid || s_axil_wvalid) begin
+      aw_taken = s_axil_awvalid && s_axil_awready;
+      w_taken = s_axil_wvalid && s_axil_wready;
+      @(negedge cfg_clk);
+      if (aw_taken)
+        s_axil_awvalid = 1'b0;
+      if (w_taken)
+        s_axil_wvalid = 1'b0;
+    end
+    while (!s_axil_bvalid)
+      @(negedge cfg_clk);
+  endtask
+
+  // FAIL_STATUS and every FAIL_ENTRY against the expected log
+  task automatic check_log(string after);
+    logic [31:0] got;
+    logic [31:0] want;
+    logic [23:0] entry;
+    int          wrong;
+    wrong = 0;
+    for (int i = -1; i < 16; i++) begin
+      if (i < 0) begin
+        want = {16'd0, 8'(log_dropped), 3'd0, 5'(log_model.size())};
+        axil_read(12'h100, got);
+      end else begin
+        entry = i < log_model.size() ? log_model[i] : 24'd0;
+        want = {entry[23:17], 3'd0, entry[16:11], entry[10:0], 5'd0};
+        axil_read(12'(12'h140 + 4 * i), got);
+      end
+      if (got !== want) begin
+        $display("ERROR fail log after %s: %s reads %08h, want %08h", after,
+                 i < 0 ? "FAIL_STATUS" : $sformatf("FAIL_ENTRY[%0d]", i), got, want);
+        errors++;
+        wrong++;
+      end
+    end
+    if (wrong == 0)
+      $display("fail log after %s: FAIL_STATUS %08h and all 16 entries as expected", after,
+               {16'd0, 8'(log_dropped), 3'd0, 5'(log_model.size())});
+  endtask
+
+  task automatic fail_release(int amount);
+    axil_write(12'h104, amount);
+    for (int k = 0; k < amount && log_model.size() != 0; k++)
+      void'(log_model.pop_front());
+    repeat (4) @(negedge cfg_clk);
+  endtask
+
   task automatic wait_drained(int limit);
     int waited;
     waited = 0;
@@ -648,6 +754,34 @@ module tb_back;
     wait_drained(40000);
     repeat (20) @(negedge cfg_clk);
 
+    // Part 4: twenty columns without a root fill the fail log and four are dropped. A release of
+    // five makes room for the four columns of two more segments, with sigma_L = 0 and with a
+    // repeated root, and a release beyond the count empties the log. COMMAND bit 1 does nothing.
+    pattern = PATTERN_SHORT;
+    segment(8, 4, 32'h0000_0000, 41, 37, 20, 3);
+    pattern = PATTERN_NONE;
+    wait_drained(40000);
+    check_log("20 columns");
+    fail_release(5);
+    check_log("a release of 5");
+    pattern = PATTERN_VANISHING;
+    segment(8, 2, 32'h0000_0000, 42, 38, 2, 2);
+    pattern = PATTERN_REPEATED;
+    segment(8, 4, 32'h0000_0000, 43, 39, 2, 3);
+    pattern = PATTERN_NONE;
+    wait_drained(40000);
+    check_log("four more columns");
+    axil_write(12'h010, 32'h0000_0002);
+    repeat (4) @(negedge cfg_clk);
+    check_log("a COMMAND write of 2");
+    fail_release(31);
+    check_log("a release of 31");
+    if (first_offers_logged != 24) begin
+      $display("ERROR %0d first offers of logged columns' records checked, want 24", first_offers_logged);
+      errors++;
+    end
+    check_register("ID", 12'h000, 32'h5253_4402);
+
     check_register("SEG_DONE", 12'h020, want_done);
     check_register("SEG_FAILED", 12'h024, want_failed);
     check_register("COL_CORRECTED", 12'h028, want_col_corrected);
@@ -679,7 +813,7 @@ module tb_back;
       errors++;
     end
 
-    // Part 4: a segment's done against records of other segments held at the record port. The
+    // Part 5: a segment's done against records of other segments held at the record port. The
     // segments alternate between the two parameter copies, and a failed segment takes none.
     zero_counts();
     axil_write(12'h00C, 32'h7);
diff --git a/tests/front/run.sh b/tests/front/run.sh
index ca2c0bc..e17b533 100755
--- a/tests/front/run.sh
+++ b/tests/front/run.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Front-end unit benches: ./run.sh [ingest|erasure|status|regs|wrappers|synd_mem ...]
+# Front-end unit benches: ./run.sh [ingest|erasure|status|fail_log|regs|wrappers|synd_mem ...]
 set -u
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -7,12 +7,13 @@ build=${BUILD:-$root/build/front}
 rtl=${RTL:-$root/rtl}
 bench_dir=$(cd "$(dirname "$0")" && pwd)
 seed=${SEED:-1}
-benches=${*:-ingest erasure status regs wrappers synd_mem}
+benches=${*:-ingest erasure status fail_log regs wrappers synd_mem}
 
 sources_ingest="rsd_pkg.sv rsd_clock_gate.sv rsd_tp_ram_128x64.sv rsd_tp_ram_64x64.sv rsd_accum_slice.sv
   rsd_accum.sv rsd_synd_mem.sv rsd_erasure.sv rsd_ingest.sv models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
 sources_erasure="rsd_pkg.sv rsd_tp_ram_64x64.sv rsd_erasure.sv models/fakeregfile_64x64.v"
 sources_status="rsd_status.sv"
+sources_fail_log="rsd_fail_log.sv"
 sources_regs="rsd_regs.sv"
 sources_wrappers="rsd_reset_sync.sv rsd_clock_gate.sv rsd_tp_ram_128x64.sv rsd_tp_ram_64x64.sv
   models/fakeregfile_128x64.v models/fakeregfile_64x64.v"
diff --git a/tests/front/tb_fail_log.sv b/tests/front/tb_fail_log.sv
new file mode 100644
index 0000000..c976fd0
--- /dev/null
+++ b/tests/front/tb_fail_log.sv
@@ -0,0 +1,218 @@
+// Fail log against a cycle model, at LANES = 1, 2 and 3
+
+module tb_fail_log;
+
+  logic clk = 1'b0;
+  logic cfg_clk = 1'b0;
+  logic rst;
+
+  // cfg_clk rises on every other core edge
+  always #0.5 clk = ~clk;
+
+  initial begin
+    #0.5;
+    forever begin
+      cfg_clk = 1'b1;
+      #1;
+      cfg_clk = 1'b0;
+      #1;
+    end
+  end
+
+  // stimulus
+  logic            advance;
+  logic            lane_seg;
+  logic [10:0]     group_column;
+  logic [2:0]      lane_logged;
+  logic [1:0][6:0] seg_tag;
+  logic [1:0][5:0] seg_ctx;
+  logic [4:0]      cmd_release_cfg = 5'd0;
+  int              density = 2;
+  int              stall = 4;
+  int              release_chance = 40;
+  int              errors = 0;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20)
+      $display("ERROR at %0t: %s", $time, message);
+  endtask
+
+  always @(negedge clk) begin
+    advance <= $urandom_range(stall, 0) != 0;
+    lane_seg <= 1'($urandom);
+    group_column <= 11'($urandom);
+    for (int lane = 0; lane < 3; lane++)
+      lane_logged[lane] <= $urandom_range(density, 0) == 0;
+    seg_tag <= 14'($urandom);
+    seg_ctx <= 12'($urandom);
+  end
+
+  // Release writes from the control clock: the amount for one cycle, never two writes in a row. The
+  // amount is half the time the count that firmware would have read, else one to three or any value
+  // up to 31.
+  bit cmd_was_high = 1'b0;
+
+  always @(posedge cfg_clk) begin
+    cmd_release_cfg <= 5'd0;
+    cmd_was_high <= 1'b0;
+    if (!cmd_was_high && $urandom_range(release_chance, 0) == 0) begin
+      case ($urandom_range(3, 0))
+        0: cmd_release_cfg <= 5'($urandom);
+        1: cmd_release_cfg <= 5'($urandom_range(3, 1));
+        default: cmd_release_cfg <= g_dut[2].count;
+      endcase
+      cmd_was_high <= 1'b1;
+    end
+  end
+
+  // cases reached by the three-lane log
+  int releases = 0;
+  int release_collisions = 0;
+  int release_to_room = 0;
+  int release_partial_room = 0;
+  int release_beyond = 0;
+  int drop_cycles = 0;
+  int drop_wraps = 0;
+  int full_groups = 0;
+  int most_entries = 0;
+
+  for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_dut
+    logic [3:0]        head;
+    logic [4:0]        count;
+    logic [7:0]        dropped;
+    logic [15:0][23:0] entry;
+
+    rsd_fail_log #(
+      .LANES (lanes)
+    ) u_fail_log (
+      .clk             (clk),
+      .rst             (rst),
+      .advance         (advance),
+      .lane_seg        (lane_seg),
+      .group_column    (group_column),
+      .lane_logged     (lane_logged[lanes-1:0]),
+      .seg_tag         (seg_tag),
+      .seg_ctx         (seg_ctx),
+      .cmd_release_cfg (cmd_release_cfg),
+      .head            (head),
+      .count           (count),
+      .dropped         (dropped),
+      .entry           (entry)
+    );
+
+    // Model after each core edge. The columns of an advancing edge reach the log on the next edge,
+    // and a release acts one edge after the edge that sees its command rise.
+    bit [23:0] model [$];
+    bit [23:0] arriving [$];
+    bit [7:0]  model_dropped = 8'd0;
+    bit        level = 1'b0;
+    bit [4:0]  amount = 5'd0;
+
+    always @(posedge clk) begin
+      int room_before;
+      int taken;
+      if (rst) begin
+        model.delete();
+        arriving.delete();
+        model_dropped = 8'd0;
+        level = 1'b0;
+        amount = 5'd0;
+      end else begin
+        room_before = 16 - model.size();
+        taken = arriving.size();
+        if (lanes == 3 && amount != 0) begin
+          releases++;
+          if (taken != 0)
+            release_collisions++;
+          if (amount > model.size())
+            release_beyond++;
+          if (taken > room_before && taken <= room_before + int'(amount))
+            release_to_room++;
+          if (taken > room_before && taken > room_before + int'(amount) && room_before + int'(amount) > 0)
+            release_partial_room++;
+        end
+
+        // release first, then the columns in lane order
+        for (int k = 0; k < int'(amount) && model.size() != 0; k++)
+          void'(model.pop_front());
+        foreach (arriving[j]) begin
+          if (model.size() < 16) begin
+            model.push_back(arriving[j]);
+          end else begin
+            if (lanes == 3 && model_dropped == 8'hFF)
+              drop_wraps++;
+            model_dropped++;
+          end
+        end
+        if (lanes == 3) begin
+          if (taken > room_before + int'(amount))
+            drop_cycles++;
+          if (taken == 3)
+            full_groups++;
+          if (model.size() > most_entries)
+            most_entries = model.size();
+        end
+
+        arriving.delete();
+        for (int lane = 0; lane < lanes; lane++) begin
+          if (advance && lane_logged[lane])
+            arriving.push_back({seg_tag[lane_seg], seg_ctx[lane_seg], 11'(group_column + 11'(lane))});
+        end
+        amount = (cmd_release_cfg != 5'd0 && !level) ? cmd_release_cfg : 5'd0;
+        level = cmd_release_cfg != 5'd0;
+      end
+    end
+
+    // The i-th oldest entry sits i places after the head, as the register slave reads it.
+    always @(negedge clk) begin
+      if (!rst) begin
+        if (count !== 5'(model.size()) || dropped !== model_dropped)
+          fail($sformatf("LANES=%0d count %0d dropped %0d, expected %0d %0d", lanes, count, dropped,
+                         model.size(), model_dropped));
+        foreach (model[i]) begin
+          if (entry[4'(head + 4'(i))] !== model[i])
+            fail($sformatf("LANES=%0d entry %0d %h, expected %h", lanes, i, entry[4'(head + 4'(i))], model[i]));
+        end
+      end
+    end
+  end
+
+  initial begin
+    rst = 1'b1;
+    repeat (6) @(negedge clk);
+    rst = 1'b0;
+
+    // dense logging against frequent releases, with stalls
+    repeat (20000) @(negedge clk);
+
+    // sparse logging, so that the log often sits part full
+    density = 20;
+    release_chance = 200;
+    repeat (20000) @(negedge clk);
+
+    // reset in mid-traffic, then every lane logging on every advance against rare releases, so that
+    // the dropped count wraps
+    rst = 1'b1;
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    density = 0;
+    stall = 1;
+    release_chance = 60;
+    repeat (20000) @(negedge clk);
+
+    if (release_collisions == 0 || release_to_room == 0 || release_partial_room == 0 || release_beyond == 0 ||
+        drop_cycles == 0 || drop_wraps == 0 || full_groups == 0 || most_entries != 16)
+      fail("a case was never reached");
+    $display("%0d releases: %0d with columns in the same cycle, %0d making room for all of them, %0d for some, %0d beyond the count",
+             releases, release_collisions, release_to_room, release_partial_room, release_beyond);
+    $display("%0d cycles with columns dropped, %0d wraps of the dropped count, %0d groups of three",
+             drop_cycles, drop_wraps, full_groups);
+    if (errors == 0)
+      $display("PASS tb_fail_log");
+    else
+      $display("FAIL tb_fail_log: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/front/tb_regs.sv b/tests/front/tb_regs.sv
index 415590d..2f5a583 100644
--- a/tests/front/tb_regs.sv
+++ b/tests/front/tb_regs.sv
@@ -27,10 +27,15 @@ module tb_regs;
   logic        cmd_clear_cfg;
   logic        cmd_irq_clear_cfg;
   logic [2:0]  cmd_irq_mask_cfg;
+  logic [4:0]  cmd_release_cfg;
   logic [4:0][31:0] counters;
   logic [2:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
+  logic [3:0]  fail_head;
+  logic [4:0]  fail_count;
+  logic [7:0]  fail_dropped;
+  logic [15:0][23:0] fail_entry;
 
   // this bench runs on cfg_clk alone
   always #1 clk = ~clk;
@@ -61,6 +66,7 @@ module tb_regs;
     .cmd_clear_cfg           (cmd_clear_cfg),
     .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
     .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
+    .cmd_release_cfg         (cmd_release_cfg),
     .seg_done_count          (counters[0]),
     .seg_failed_count        (counters[1]),
     .col_corrected_count     (counters[2]),
@@ -68,7 +74,11 @@ module tb_regs;
     .sym_corrected_count     (counters[4]),
     .irq_status              (irq_status),
     .last_fail_tag           (last_fail_tag),
-    .last_fail_cause         (last_fail_cause)
+    .last_fail_cause         (last_fail_cause),
+    .fail_head               (fail_head),
+    .fail_count              (fail_count),
+    .fail_dropped            (fail_dropped),
+    .fail_entry              (fail_entry)
   );
 
   int errors = 0;
@@ -82,9 +92,14 @@ module tb_regs;
   // register model
   bit [2:0] irq_enable = 3'd0;
 
+  // FAIL_ENTRY[i] is the entry i places after the head
   function automatic bit [31:0] read_model(bit [11:0] address);
+    bit [23:0] entry;
+    entry = fail_entry[4'(fail_head + address[5:2])];
+    if (address[11:6] == 6'h05)
+      return 5'(address[5:2]) < fail_count ? {entry[23:17], 3'd0, entry[16:11], entry[10:0], 5'd0} : 32'd0;
     case (address[11:2])
-      10'h000: return 32'h5253_4401;
+      10'h000: return 32'h5253_4402;
       10'h001: return 32'(LANES);
       10'h002: return 32'(irq_enable);
       10'h003: return 32'(irq_status);
@@ -94,6 +109,7 @@ module tb_regs;
       10'h00B: return counters[3];
       10'h00C: return counters[4];
       10'h00D: return {20'd0, last_fail_cause, 1'b0, last_fail_tag};
+      10'h040: return {16'd0, fail_dropped, 3'd0, fail_count};
       default: return 32'd0;
     endcase
   endfunction
@@ -122,6 +138,7 @@ module tb_regs;
   bit       r_expected = 1'b0;
   bit [31:0] r_value;
   bit       clear_expected = 1'b0;
+  bit [4:0] release_expected = 5'd0;
   bit       irq_clear_expected = 1'b0;
   bit [2:0] mask_expected;
   bit       irq_expected = 1'b0;
@@ -129,6 +146,8 @@ module tb_regs;
   int       writes = 0;
   int       reads = 0;
   int       same_cycle = 0;
+  int       entry_reads = 0;
+  int       releases = 0;
   int       first_cycle_transfers = 0;
   int       busy = 3;
 
@@ -153,6 +172,7 @@ module tb_regs;
       read_open = 1'b0;
       r_expected = 1'b0;
       clear_expected = 1'b0;
+      release_expected = 5'd0;
       irq_clear_expected = 1'b0;
       irq_expected = 1'b0;
       irq_enable = 3'd0;
@@ -169,6 +189,8 @@ module tb_regs;
         fail("response not OKAY");
       if (cmd_clear_cfg !== clear_expected)
         fail($sformatf("cmd_clear_cfg %b, expected %b", cmd_clear_cfg, clear_expected));
+      if (cmd_release_cfg !== release_expected)
+        fail($sformatf("cmd_release_cfg %0d, expected %0d", cmd_release_cfg, release_expected));
       if (cmd_irq_clear_cfg !== irq_clear_expected || (irq_clear_expected && cmd_irq_mask_cfg !== mask_expected))
         fail($sformatf("cmd_irq_clear_cfg %b mask %b, expected %b %b", cmd_irq_clear_cfg, cmd_irq_mask_cfg,
                        irq_clear_expected, mask_expected));
@@ -188,6 +210,11 @@ module tb_regs;
         irq_status = 3'($urandom);
         last_fail_tag = 7'($urandom);
         last_fail_cause = 4'($urandom);
+        fail_head = 4'($urandom);
+        fail_count = 5'($urandom_range(16, 0));
+        fail_dropped = 8'($urandom);
+        for (int i = 0; i < 16; i++)
+          fail_entry[i] = 24'($urandom);
       end
 
       // master: new requests and random valid and ready
@@ -198,6 +225,8 @@ module tb_regs;
         write_strobe = 4'($urandom);
         if ($urandom_range(2, 0) != 0)
           write_value[2:0] = 3'($urandom_range(7, 1));
+        if ($urandom_range(3, 0) == 0)
+          write_address = 12'h104 | 12'($urandom_range(3, 0));
         if ($urandom_range(2, 0) != 0)
           write_strobe[0] = 1'b1;
       end
@@ -233,6 +262,8 @@ module tb_regs;
         r_value = read_model(s_axil_araddr);
         r_expected = 1'b1;
         reads++;
+        if (s_axil_araddr[11:6] == 6'h05 && 5'(s_axil_araddr[5:2]) < fail_count)
+          entry_reads++;
       end else if (r_fire) begin
         r_expected = 1'b0;
         read_open = 1'b0;
@@ -240,6 +271,7 @@ module tb_regs;
 
       write_now = (aw_fire || aw_done) && (w_fire || w_done);
       clear_expected = 1'b0;
+      release_expected = 5'd0;
       irq_clear_expected = 1'b0;
       if (write_now) begin
         if (ar_fire && write_address[11:2] == s_axil_araddr[11:2])
@@ -252,6 +284,10 @@ module tb_regs;
         end
         if (write_strobe[0] && write_address[11:2] == 10'h004 && write_value[0])
           clear_expected = 1'b1;
+        if (write_strobe[0] && write_address[11:2] == 10'h041) begin
+          release_expected = write_value[4:0];
+          releases++;
+        end
         aw_done = 1'b0;
         w_done = 1'b0;
         b_expected = 1'b1;
@@ -281,6 +317,10 @@ module tb_regs;
     irq_status = 3'd0;
     last_fail_tag = 7'd0;
     last_fail_cause = 4'd0;
+    fail_head = 4'd0;
+    fail_count = 5'd0;
+    fail_dropped = 8'd0;
+    fail_entry = '0;
     rst = 1'b1;
     repeat (4) @(posedge clk);
     #0.1;
@@ -306,9 +346,12 @@ module tb_regs;
 
     if (same_cycle == 0)
       fail("no read ever met a write to the same register");
+    if (entry_reads == 0 || releases == 0)
+      fail("no read of a held fail log entry or no release");
     if (first_cycle_transfers != 21)
       fail($sformatf("%0d of 21 resets followed by a transfer in the first cycle", first_cycle_transfers));
     $display("%0d writes, %0d reads, %0d reads meeting a write to the same register", writes, reads, same_cycle);
+    $display("%0d reads of held fail log entries, %0d releases", entry_reads, releases);
     if (errors == 0)
       $display("PASS tb_regs");
     else
diff --git a/tests/lane/tb_lane.sv b/tests/lane/tb_lane.sv
index 8a5e39d..ce7baa1 100644
--- a/tests/lane/tb_lane.sv
+++ b/tests/lane/tb_lane.sv
@@ -1,4 +1,4 @@
-// Lane bench: rsd_lane alone against a textbook Berlekamp-Massey, Chien and Forney decoder
+// Lane bench: rsd_lane alone against a textbook Berlekamp-Massey, Chien and Forney decoder with a root count
 
 module tb_lane;
 
@@ -17,10 +17,13 @@ module tb_lane;
   localparam int KIND_NOISE = 5;
   localparam int KIND_VANISHING_P2 = 6;
   localparam int KIND_VANISHING_P4 = 7;
-  localparam int KINDS = 8;
+  localparam int KIND_SHORT = 8;
+  localparam int KIND_REPEATED = 9;
+  localparam int KINDS = 10;
 
   string kind_name [KINDS] = '{"codeword", "beyond capability", "three errors", "Xi corner", "Xi sweep",
-                               "random syndromes", "vanishing sigma_1", "vanishing sigma_2"};
+                               "random syndromes", "vanishing sigma_1", "vanishing sigma_2", "short root count",
+                               "repeated root"};
 
   typedef struct packed {
     logic [5:0]  n;
@@ -32,6 +35,7 @@ module tb_lane;
 
   typedef struct packed {
     logic            uncorrectable;
+    logic            logged;
     logic [3:0][7:0] slot_value;
     logic [1:0]      rec_valid;
     logic [1:0][4:0] rec_page;
@@ -80,6 +84,7 @@ module tb_lane;
   logic             out_seg;
   logic [10:0]      out_column;
   logic             out_uncorrectable;
+  logic             out_logged;
   logic [3:0][7:0]  out_slot_value;
   logic [1:0]       out_rec_valid;
   logic [1:0][4:0]  out_rec_page;
@@ -106,6 +111,7 @@ module tb_lane;
     .out_seg           (out_seg),
     .out_column        (out_column),
     .out_uncorrectable (out_uncorrectable),
+    .out_logged        (out_logged),
     .out_slot_value    (out_slot_value),
     .out_rec_valid     (out_rec_valid),
     .out_rec_page      (out_rec_page),
@@ -229,9 +235,18 @@ module tb_lane;
 
   // reference decoder
   // Plain Berlekamp-Massey on Xi_1..Xi_N, Chien search below n, Forney's formula at each root.
-  // reference_length is the recurrence length L of the last call, or -1 where the locator fails.
+  // A column with 2L <= N and fewer distinct roots below n than L + f is uncorrectable and logged,
+  // whatever its top coefficient. For the last call, reference_judged is L where 2L <= N and -1
+  // otherwise, reference_length the same but -1 also where sigma_L = 0, and reference_roots the
+  // number of distinct roots below n.
   int reference_extra_records = 0;
+  int reference_judged = -1;
   int reference_length = -1;
+  int reference_roots = 0;
+  int reference_logged_vanishing = 0;
+  int reference_logged_repeated = 0;
+  int reference_logged_short = 0;
+  int reference_contradictions = 0;
 
   function automatic result_t reference(input params_t prm, input logic [31:0] synd);
     result_t    res;
@@ -255,10 +270,13 @@ module tb_lane;
     logic [7:0] x_inverse;
     logic [7:0] derivative;
     logic [7:0] value;
+    logic       repeated;
     int         slot;
 
     res = '0;
+    reference_judged = -1;
     reference_length = -1;
+    reference_roots = 0;
     f = int'(prm.erasures);
     parity = int'(prm.parity);
     s = '0;
@@ -306,14 +324,40 @@ module tb_lane;
         end
       end
     end
-    if (2 * length > count || sigma[length] == 8'h00) begin
+    if (2 * length > count) begin
       res.uncorrectable = 1'b1;
       return res;
     end
-    reference_length = length;
+    reference_judged = length;
+    if (sigma[length] != 8'h00) reference_length = length;
 
     psi = poly_mul(sigma, lambda, 9);
     omega = poly_mul(s, psi, parity);
+
+    // Each position is counted once. A root where Psi' vanishes is a repeated one, so its column
+    // must fail the count, and so must one with sigma_L = 0, whose Psi is short of degree L + f.
+    repeated = 1'b0;
+    for (int p = 0; p < 32 && p < int'(prm.n); p++) begin
+      x_inverse = alpha_power(-p);
+      if (poly_eval(psi, x_inverse) == 8'h00) begin
+        reference_roots++;
+        derivative = 8'h00;
+        for (int k = 1; k < 9; k += 2) begin
+          derivative = derivative ^ mul(psi[k], alpha_power(-p * (k - 1)));
+        end
+        if (derivative == 8'h00) repeated = 1'b1;
+      end
+    end
+    if (reference_roots < length + f) begin
+      if (sigma[length] == 8'h00) reference_logged_vanishing++;
+      else if (repeated) reference_logged_repeated++;
+      else reference_logged_short++;
+      res.uncorrectable = 1'b1;
+      res.logged = 1'b1;
+      return res;
+    end
+    if (sigma[length] == 8'h00) reference_contradictions++;
+
     records = 0;
     for (int p = 0; p < 32 && p < int'(prm.n); p++) begin
       x_inverse = alpha_power(-p);
@@ -325,6 +369,7 @@ module tb_lane;
         if (derivative == 8'h00) begin
           res = '0;
           res.uncorrectable = 1'b1;
+          reference_contradictions++;
           return res;
         end
         value = mul(poly_eval(omega, x_inverse), inv(derivative));
@@ -490,11 +535,15 @@ module tb_lane;
   int       records_seen = 0;
   int       kind_columns [KINDS] = '{default: 0};
   int       kind_uncorrectable [KINDS] = '{default: 0};
+  int       kind_logged [KINDS] = '{default: 0};
+  int       directed_kinds [4] = '{KIND_VANISHING_P2, KIND_VANISHING_P4, KIND_SHORT, KIND_REPEATED};
+  int       logged_with_erasures = 0;
   int       truth_checked = 0;
   logic     inverse_done = 1'b0;
   int       length_count [3] = '{0, 0, 0};
-  int       derivative_zero_count = 0;
+  int       judged_uncorrectable = 0;
   logic [1:0] length_before = '0;
+  logic [1:0] length_next = '0;
   logic [10:0] next_column = '0;
   pending_t pending [$];
 
@@ -510,14 +559,15 @@ module tb_lane;
   endfunction
 
   function automatic string show(input result_t res);
-    return $sformatf("unc %0d slots %02x %02x %02x %02x rec0 %0d:%0d=%02x rec1 %0d:%0d=%02x",
-                     res.uncorrectable, res.slot_value[0], res.slot_value[1], res.slot_value[2],
+    return $sformatf("unc %0d logged %0d slots %02x %02x %02x %02x rec0 %0d:%0d=%02x rec1 %0d:%0d=%02x",
+                     res.uncorrectable, res.logged, res.slot_value[0], res.slot_value[1], res.slot_value[2],
                      res.slot_value[3], res.rec_valid[0], res.rec_page[0], res.rec_value[0],
                      res.rec_valid[1], res.rec_page[1], res.rec_value[1]);
   endfunction
 
   function automatic logic same(input result_t a, input result_t b);
     if (a.uncorrectable !== b.uncorrectable) return 1'b0;
+    if (a.logged !== b.logged) return 1'b0;
     if (a.slot_value !== b.slot_value) return 1'b0;
     if (a.rec_valid !== b.rec_valid) return 1'b0;
     for (int r = 0; r < 2; r++) begin
@@ -536,7 +586,7 @@ module tb_lane;
       return;
     end
     if (!out_valid) begin
-      if (out_uncorrectable !== 1'b0 || out_rec_valid !== 2'b00) fail($sformatf("flags raised between columns, edge %0d", lane_edges));
+      if (out_uncorrectable !== 1'b0 || out_logged !== 1'b0 || out_rec_valid !== 2'b00) fail($sformatf("flags raised between columns, edge %0d", lane_edges));
       return;
     end
     if (pending.size() == 0) begin
@@ -550,6 +600,7 @@ module tb_lane;
     if (measured_latency < 0) measured_latency = latency;
     if (latency != measured_latency) fail($sformatf("latency %0d, earlier %0d, %s", latency, measured_latency, describe(item)));
     got.uncorrectable = out_uncorrectable;
+    got.logged = out_logged;
     got.slot_value = out_slot_value;
     got.rec_valid = out_rec_valid;
     got.rec_page = out_rec_page;
@@ -563,7 +614,7 @@ module tb_lane;
     for (int r = 0; r < 2; r++) begin
       if (out_rec_valid[r] && 6'(out_rec_page[r]) >= item.params.n) fail($sformatf("record names page %0d, %s", out_rec_page[r], describe(item)));
     end
-    // L rides one stage ahead of the outputs, so it was read after the previous edge.
+    // L rides two stages ahead of the outputs, so it was read after the edge before the previous one.
     if (item.length >= 0 && int'(length_before) != item.length) begin
       fail($sformatf("L %0d, expected %0d, %s", length_before, item.length, describe(item)));
     end
@@ -573,6 +624,10 @@ module tb_lane;
       uncorrectable_seen++;
       kind_uncorrectable[item.kind]++;
     end
+    if (out_logged) begin
+      kind_logged[item.kind]++;
+      if (item.params.erasures != 0) logged_with_erasures++;
+    end
     records_seen += int'(out_rec_valid[0]) + int'(out_rec_valid[1]);
   endtask
 
@@ -605,6 +660,7 @@ module tb_lane;
     int          records;
     int          low;
     logic [7:0]  error_value;
+    logic [7:0]  scale;
     logic [7:0]  alphabet [6];
 
     prm = batch.params;
@@ -688,6 +744,45 @@ module tb_lane;
       KIND_VANISHING_P4: begin
         synd = {8'h00, 8'h00, 8'(index + 1), 8'h00};
       end
+      KIND_SHORT: begin
+        // Without erasures: errors at pages 2, 4 and 5 in the ratio 01 : A1 : E7, which give
+        // L = 2 and sigma = 1 + 20 x + D4 x^2 with roots at positions 15 and 26. With erasures:
+        // one error at page 20, above n, which gives L = 1 and leaves only the erased pages as roots.
+        word = '0;
+        scale = index == 0 ? 8'h01 : random_nonzero();
+        if (f == 0) begin
+          word[2] = scale;
+          word[4] = mul(scale, 8'hA1);
+          word[5] = mul(scale, 8'hE7);
+        end else begin
+          for (p = 0; p < n; p++) begin
+            if (prm.mask[p]) word[p] = 8'(random32());
+          end
+          word[20] = scale;
+        end
+        synd = syndromes(word);
+      end
+      KIND_REPEATED: begin
+        // Without erasures: errors at pages 2, 4 and 5 in the ratio 01 : 82 : 09, which give
+        // sigma = (1 + a^3 x)^2 with the one root at position 3. With erasures: Xi of a single
+        // error at an erased page, whose root Psi then has twice.
+        scale = index == 0 ? 8'h01 : random_nonzero();
+        if (f == 0) begin
+          word = '0;
+          word[2] = scale;
+          word[4] = mul(scale, 8'h82);
+          word[5] = mul(scale, 8'h09);
+          synd = syndromes(word);
+        end else begin
+          p = 0;
+          while (!prm.mask[p]) p++;
+          t = '0;
+          for (int k = 0; k < 4; k++) begin
+            t[k] = (k >= f && k < parity) ? mul(scale, alpha_power(p * (k - f + 1))) : 8'(random32());
+          end
+          synd = syndromes_for(prm, t);
+        end
+      end
       default: ;
     endcase
   endtask
@@ -782,11 +877,20 @@ module tb_lane;
         end
       end
       2: begin
-        // locators whose top coefficient vanishes, and three residual errors
+        // locators whose top coefficient vanishes, three residual errors, short root counts and
+        // repeated roots
         batches.push_back(make_batch(KIND_VANISHING_P2, 3 + below(30), 2, 0, 0, 8));
         batches.push_back(make_batch(KIND_VANISHING_P4, 5 + below(28), 4, 0, 0, 255));
         batches.push_back(make_batch(KIND_THREE, 8, 4, 0, 3, 200));
         batches.push_back(make_batch(KIND_THREE, 20, 4, 0, 3, 200));
+        batches.push_back(make_batch(KIND_SHORT, 8, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_SHORT, 20, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_SHORT, 8, 4, 2, 1, 16));
+        batches.push_back(make_batch(KIND_SHORT, 12, 4, 1, 1, 16));
+        batches.push_back(make_batch(KIND_REPEATED, 8, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_REPEATED, 20, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_REPEATED, 12, 4, 1, 1, 16));
+        batches.push_back(make_batch(KIND_REPEATED, 9, 4, 2, 1, 16));
       end
       3: begin
         random_batches = 600;
@@ -825,6 +929,8 @@ module tb_lane;
     result_t     truth;
     result_t     expected;
     pending_t    item;
+    int          want_length;
+    int          want_roots;
 
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     prng_state = prng_state ^ (32'(seed) * 32'h9E3779B9);
@@ -859,15 +965,33 @@ module tb_lane;
               expected = reference(current[c].params, synd);
               item.length = reference_length;
               if (reference_length >= 0 && !expected.uncorrectable) length_count[reference_length]++;
-              if (reference_length >= 0 && expected.uncorrectable) derivative_zero_count++;
+              if (reference_judged >= 0 && expected.uncorrectable) judged_uncorrectable++;
               if (truth_known) begin
                 truth_checked++;
                 if (!same(expected, truth)) fail($sformatf("reference %s, truth %s, n %0d P %0d f %0d synd %08x",
                                                            show(expected), show(truth), current[c].params.n,
                                                            current[c].params.parity, current[c].params.erasures, synd));
               end
-              if ((current[c].kind == KIND_VANISHING_P2 || current[c].kind == KIND_VANISHING_P4) && !expected.uncorrectable) begin
-                fail($sformatf("reference passes syndromes %08x, whose locator has a vanishing top coefficient", synd));
+              // the directed kinds against their known L and distinct roots
+              want_length = -1;
+              want_roots = 0;
+              case (current[c].kind)
+                KIND_VANISHING_P2: want_length = 1;
+                KIND_VANISHING_P4: want_length = 2;
+                KIND_SHORT: begin
+                  want_length = current[c].erasures == 0 ? 2 : 1;
+                  want_roots = current[c].erasures == 0 ? int'(current[c].n > 15) : current[c].erasures;
+                end
+                KIND_REPEATED: begin
+                  want_length = current[c].erasures == 0 ? 2 : 1;
+                  want_roots = current[c].erasures == 0 ? 1 : current[c].erasures;
+                end
+                default: ;
+              endcase
+              if (want_length >= 0 && (!expected.logged || reference_judged != want_length || reference_roots != want_roots)) begin
+                fail($sformatf("reference gives logged %0d, L %0d and %0d roots for kind %s, expected L %0d and %0d roots, n %0d f %0d synd %08x",
+                               expected.logged, reference_judged, reference_roots, kind_name[current[c].kind], want_length,
+                               want_roots, current[c].n, current[c].erasures, synd));
               end
               item.params = current[c].params;
               item.synd = synd;
@@ -907,7 +1031,8 @@ module tb_lane;
             reset_edges--;
           end
           check_outputs();
-          length_before = dut.length_q[9];
+          length_before = length_next;
+          length_next = dut.length_q[8];
           if (waiting) begin
             item.entry_edge = lane_edges;
             pending.push_back(item);
@@ -931,11 +1056,24 @@ module tb_lane;
     // summary
     $display("columns %0d, uncorrectable %0d, records %0d, checked against the injected errors %0d",
              columns_checked, uncorrectable_seen, records_seen, truth_checked);
-    $display("corrected with L = 0, 1, 2: %0d, %0d, %0d; uncorrectable at a root where Psi' = 0: %0d",
-             length_count[0], length_count[1], length_count[2], derivative_zero_count);
+    $display("corrected with L = 0, 1, 2: %0d, %0d, %0d; uncorrectable with 2L <= N: %0d",
+             length_count[0], length_count[1], length_count[2], judged_uncorrectable);
+    $display("columns logged: %0d with sigma_L = 0, %0d with a repeated root, %0d other short counts",
+             reference_logged_vanishing, reference_logged_repeated, reference_logged_short);
     for (int k = 0; k < KINDS; k++) begin
-      $display("kind %s: columns %0d, uncorrectable %0d", kind_name[k], kind_columns[k], kind_uncorrectable[k]);
+      $display("kind %s: columns %0d, uncorrectable %0d, logged %0d", kind_name[k], kind_columns[k],
+               kind_uncorrectable[k], kind_logged[k]);
+    end
+    $display("columns logged with erasures: %0d", logged_with_erasures);
+    if (reference_contradictions != 0) fail($sformatf("reference found a full root count with sigma_L = 0 or a root where Psi' = 0 %0d times", reference_contradictions));
+    foreach (directed_kinds[k]) begin
+      if (kind_logged[directed_kinds[k]] != kind_columns[directed_kinds[k]] || kind_columns[directed_kinds[k]] == 0)
+        fail($sformatf("kind %s: %0d of %0d columns logged", kind_name[directed_kinds[k]], kind_logged[directed_kinds[k]],
+                       kind_columns[directed_kinds[k]]));
     end
+    if (reference_logged_vanishing == 0 || reference_logged_repeated == 0 || reference_logged_short == 0)
+      fail("a kind of logged column was never reached");
+    if (logged_with_erasures == 0) fail("no logged column with erasures");
     if (reference_extra_records != 0) $display("reference found more than two residual roots %0d times", reference_extra_records);
     if (!inverse_done) fail("inverse check did not finish");
     if (measured_latency < 0 || measured_latency > LATENCY_LIMIT) fail($sformatf("latency %0d", measured_latency));
