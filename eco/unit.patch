diff --git a/tests/back/tb_back.sv b/tests/back/tb_back.sv
index 160a73b..fa8b62f 100644
--- a/tests/back/tb_back.sv
+++ b/tests/back/tb_back.sv
@@ -218,6 +218,12 @@ module tb_back;
   int segments_sent = 0;
   int segment_erasures [$];
 
+  // Short root count: three errors at pages 2, 4 and 5 in the ratio 01 : A1 : E7 give L = 2 and a
+  // sigma whose roots lie at positions 15 and 26, so at n = 8 the column passes the locator checks
+  // with no root and goes to the fail log.
+  bit short_pattern = 1'b0;
+  int logged_columns [$];
+
   task automatic segment(int n, int parity, logic [31:0] mask, int tag, int ctx, int error_columns,
                          int errors_per_column);
     int f;
@@ -250,6 +256,15 @@ module tb_back;
       while (err_value[0][c] != 0 || err_value[1][c] != 0 || err_value[2][c] != 0 ||
              err_value[3][c] != 0 || err_value[4][c] != 0 || err_value[5][c] != 0);
       placed = 0;
+      if (short_pattern) begin
+        int scale;
+        scale = $urandom_range(1, 255);
+        err_value[2][c] = scale;
+        err_value[4][c] = mul(scale, 'hA1);
+        err_value[5][c] = mul(scale, 'hE7);
+        logged_columns.push_back(c);
+        placed = errors_per_column;
+      end
       while (placed < errors_per_column) begin
         int p;
         p = $urandom_range(0, n - 1);
@@ -468,6 +483,28 @@ module tb_back;
     s_axil_rready = 1'b0;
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
   task automatic check_register(string name, logic [11:0] address, int want);
     logic [31:0] got;
     axil_read(address, got);
@@ -540,7 +577,23 @@ module tb_back;
     rec_hold = 1'b0;
     segment(5, 2, 32'h0000_0008, 34, 19, 0, 0);
     wait_drained(40000);
+
+    // Part 4: twenty columns with a short root count are uncorrectable and fill the fail log, in
+    // column order, until it overflows. The empty command clears it.
+    short_pattern = 1'b1;
+    segment(8, 4, 32'h0000_0000, 41, 37, 20, 3);
+    short_pattern = 1'b0;
+    wait_drained(40000);
     repeat (20) @(negedge cfg_clk);
+    logged_columns.sort();
+    check_register("FAIL_STATUS", 12'h100, 32'h0000_0110);
+    for (int i = 0; i < 16; i++)
+      check_register($sformatf("FAIL_ENTRY[%0d]", i), 12'(12'h140 + 4 * i), {7'd41, 3'd0, 6'd37, 11'(logged_columns[i]), 5'd0});
+    axil_write(12'h010, 32'h0000_0002);
+    repeat (4) @(negedge cfg_clk);
+    check_register("FAIL_STATUS after the empty command", 12'h100, 0);
+    check_register("FAIL_ENTRY[0] after the empty command", 12'h140, 0);
+    check_register("ID", 12'h000, 32'h5253_4402);
 
     check_register("SEG_DONE", 12'h020, want_done);
     check_register("SEG_FAILED", 12'h024, want_failed);
diff --git a/tests/front/run.sh b/tests/front/run.sh
index 9fecdf7..dbd44fa 100755
--- a/tests/front/run.sh
+++ b/tests/front/run.sh
@@ -1,5 +1,5 @@
 #!/usr/bin/env bash
-# Front-end unit benches: ./run.sh [ingest|erasure|status|regs|wrappers ...]
+# Front-end unit benches: ./run.sh [ingest|erasure|status|fail_log|regs|wrappers ...]
 set -u
 
 root=$(cd "$(dirname "$0")/../.." && pwd)
@@ -7,12 +7,13 @@ build=${BUILD:-$root/build/front}
 rtl=${RTL:-$root/rtl}
 bench_dir=$(cd "$(dirname "$0")" && pwd)
 seed=${SEED:-1}
-benches=${*:-ingest erasure status regs wrappers}
+benches=${*:-ingest erasure status fail_log regs wrappers}
 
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
index 0000000..fbc7db7
--- /dev/null
+++ b/tests/front/tb_fail_log.sv
@@ -0,0 +1,183 @@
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
+  logic             advance;
+  logic             lane_seg;
+  logic [2:0][10:0] lane_column;
+  logic [2:0]       lane_logged;
+  logic [1:0][6:0]  seg_tag;
+  logic [1:0][5:0]  seg_ctx;
+  logic             cmd_empty_cfg = 1'b0;
+  int               density = 2;
+  int               stall = 4;
+  int               empty_chance = 40;
+  int               errors = 0;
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
+    for (int lane = 0; lane < 3; lane++) begin
+      lane_column[lane] <= 11'($urandom);
+      lane_logged[lane] <= $urandom_range(density, 0) == 0;
+    end
+    seg_tag <= 14'($urandom);
+    seg_ctx <= 12'($urandom);
+  end
+
+  // empty command from the control clock: one cycle high, never two in a row
+  bit cmd_was_high = 1'b0;
+
+  always @(posedge cfg_clk) begin
+    cmd_empty_cfg <= 1'b0;
+    cmd_was_high <= 1'b0;
+    if (!cmd_was_high && $urandom_range(empty_chance, 0) == 0) begin
+      cmd_empty_cfg <= 1'b1;
+      cmd_was_high <= 1'b1;
+    end
+  end
+
+  int empties = 0;
+  int empty_collisions = 0;
+  int overflows = 0;
+  int full_groups = 0;
+  int most_entries = 0;
+
+  for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_dut
+    logic [4:0]        count;
+    logic              overflow;
+    logic [15:0][23:0] entry;
+
+    rsd_fail_log #(
+      .LANES (lanes)
+    ) u_fail_log (
+      .clk           (clk),
+      .rst           (rst),
+      .advance       (advance),
+      .lane_seg      (lane_seg),
+      .lane_column   (lane_column[lanes-1:0]),
+      .lane_logged   (lane_logged[lanes-1:0]),
+      .seg_tag       (seg_tag),
+      .seg_ctx       (seg_ctx),
+      .cmd_empty_cfg (cmd_empty_cfg),
+      .count         (count),
+      .overflow      (overflow),
+      .entry         (entry)
+    );
+
+    // model after each core edge; the command acts one edge after the edge that sees it rise
+    bit [23:0] model [$];
+    bit        model_overflow = 1'b0;
+    bit        level = 1'b0;
+    bit        pulse = 1'b0;
+
+    always @(posedge clk) begin
+      int taken;
+      if (rst) begin
+        model.delete();
+        model_overflow = 1'b0;
+        level = 1'b0;
+        pulse = 1'b0;
+      end else begin
+        taken = 0;
+        if (pulse) begin
+          model.delete();
+          model_overflow = 1'b0;
+        end
+        for (int lane = 0; lane < lanes; lane++) begin
+          if (advance && lane_logged[lane]) begin
+            taken++;
+            if (model.size() < 16)
+              model.push_back({seg_tag[lane_seg], seg_ctx[lane_seg], lane_column[lane]});
+            else
+              model_overflow = 1'b1;
+          end
+        end
+        if (lanes == 3) begin
+          if (pulse)
+            empties++;
+          if (pulse && taken != 0)
+            empty_collisions++;
+          if (taken == 3)
+            full_groups++;
+          if (model_overflow && model.size() == 16 && taken != 0)
+            overflows++;
+          if (model.size() > most_entries)
+            most_entries = model.size();
+        end
+        pulse = cmd_empty_cfg && !level;
+        level = cmd_empty_cfg;
+      end
+    end
+
+    always @(negedge clk) begin
+      if (!rst) begin
+        if (count !== 5'(model.size()) || overflow !== model_overflow)
+          fail($sformatf("LANES=%0d count %0d overflow %b, expected %0d %b", lanes, count, overflow,
+                         model.size(), model_overflow));
+        foreach (model[k]) begin
+          if (entry[k] !== model[k])
+            fail($sformatf("LANES=%0d entry %0d %h, expected %h", lanes, k, entry[k], model[k]));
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
+    // dense logging against frequent empty commands, with stalls
+    repeat (20000) @(negedge clk);
+
+    // sparse logging, so that the log often sits part full
+    density = 20;
+    empty_chance = 200;
+    repeat (20000) @(negedge clk);
+
+    // reset in mid-traffic, then every lane logging on every advance
+    rst = 1'b1;
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    density = 0;
+    stall = 1;
+    empty_chance = 10;
+    repeat (20000) @(negedge clk);
+
+    if (empty_collisions == 0 || overflows == 0 || full_groups == 0 || most_entries != 16)
+      fail("a case was never reached");
+    $display("%0d empty commands (%0d with columns in the same cycle), %0d cycles with columns dropped on a full log, %0d groups of three",
+             empties, empty_collisions, overflows, full_groups);
+    if (errors == 0)
+      $display("PASS tb_fail_log");
+    else
+      $display("FAIL tb_fail_log: %0d errors", errors);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/front/tb_regs.sv b/tests/front/tb_regs.sv
index 415590d..dcbb10e 100644
--- a/tests/front/tb_regs.sv
+++ b/tests/front/tb_regs.sv
@@ -27,10 +27,14 @@ module tb_regs;
   logic        cmd_clear_cfg;
   logic        cmd_irq_clear_cfg;
   logic [2:0]  cmd_irq_mask_cfg;
+  logic        cmd_fail_empty_cfg;
   logic [4:0][31:0] counters;
   logic [2:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
+  logic [4:0]  fail_count;
+  logic        fail_overflow;
+  logic [15:0][23:0] fail_entry;
 
   // this bench runs on cfg_clk alone
   always #1 clk = ~clk;
@@ -61,6 +65,7 @@ module tb_regs;
     .cmd_clear_cfg           (cmd_clear_cfg),
     .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
     .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
+    .cmd_fail_empty_cfg      (cmd_fail_empty_cfg),
     .seg_done_count          (counters[0]),
     .seg_failed_count        (counters[1]),
     .col_corrected_count     (counters[2]),
@@ -68,7 +73,10 @@ module tb_regs;
     .sym_corrected_count     (counters[4]),
     .irq_status              (irq_status),
     .last_fail_tag           (last_fail_tag),
-    .last_fail_cause         (last_fail_cause)
+    .last_fail_cause         (last_fail_cause),
+    .fail_count              (fail_count),
+    .fail_overflow           (fail_overflow),
+    .fail_entry              (fail_entry)
   );
 
   int errors = 0;
@@ -83,8 +91,12 @@ module tb_regs;
   bit [2:0] irq_enable = 3'd0;
 
   function automatic bit [31:0] read_model(bit [11:0] address);
+    bit [23:0] entry;
+    entry = fail_entry[address[5:2]];
+    if (address[11:6] == 6'h05)
+      return address[5:2] < fail_count ? {entry[23:17], 3'd0, entry[16:11], entry[10:0], 5'd0} : 32'd0;
     case (address[11:2])
-      10'h000: return 32'h5253_4401;
+      10'h000: return 32'h5253_4402;
       10'h001: return 32'(LANES);
       10'h002: return 32'(irq_enable);
       10'h003: return 32'(irq_status);
@@ -94,6 +106,7 @@ module tb_regs;
       10'h00B: return counters[3];
       10'h00C: return counters[4];
       10'h00D: return {20'd0, last_fail_cause, 1'b0, last_fail_tag};
+      10'h040: return {23'd0, fail_overflow, 3'd0, fail_count};
       default: return 32'd0;
     endcase
   endfunction
@@ -122,6 +135,7 @@ module tb_regs;
   bit       r_expected = 1'b0;
   bit [31:0] r_value;
   bit       clear_expected = 1'b0;
+  bit       empty_expected = 1'b0;
   bit       irq_clear_expected = 1'b0;
   bit [2:0] mask_expected;
   bit       irq_expected = 1'b0;
@@ -129,6 +143,7 @@ module tb_regs;
   int       writes = 0;
   int       reads = 0;
   int       same_cycle = 0;
+  int       entry_reads = 0;
   int       first_cycle_transfers = 0;
   int       busy = 3;
 
@@ -153,6 +168,7 @@ module tb_regs;
       read_open = 1'b0;
       r_expected = 1'b0;
       clear_expected = 1'b0;
+      empty_expected = 1'b0;
       irq_clear_expected = 1'b0;
       irq_expected = 1'b0;
       irq_enable = 3'd0;
@@ -169,6 +185,8 @@ module tb_regs;
         fail("response not OKAY");
       if (cmd_clear_cfg !== clear_expected)
         fail($sformatf("cmd_clear_cfg %b, expected %b", cmd_clear_cfg, clear_expected));
+      if (cmd_fail_empty_cfg !== empty_expected)
+        fail($sformatf("cmd_fail_empty_cfg %b, expected %b", cmd_fail_empty_cfg, empty_expected));
       if (cmd_irq_clear_cfg !== irq_clear_expected || (irq_clear_expected && cmd_irq_mask_cfg !== mask_expected))
         fail($sformatf("cmd_irq_clear_cfg %b mask %b, expected %b %b", cmd_irq_clear_cfg, cmd_irq_mask_cfg,
                        irq_clear_expected, mask_expected));
@@ -188,6 +206,10 @@ module tb_regs;
         irq_status = 3'($urandom);
         last_fail_tag = 7'($urandom);
         last_fail_cause = 4'($urandom);
+        fail_count = 5'($urandom_range(16, 0));
+        fail_overflow = 1'($urandom);
+        for (int i = 0; i < 16; i++)
+          fail_entry[i] = 24'($urandom);
       end
 
       // master: new requests and random valid and ready
@@ -233,6 +255,8 @@ module tb_regs;
         r_value = read_model(s_axil_araddr);
         r_expected = 1'b1;
         reads++;
+        if (s_axil_araddr[11:6] == 6'h05 && s_axil_araddr[5:2] < fail_count)
+          entry_reads++;
       end else if (r_fire) begin
         r_expected = 1'b0;
         read_open = 1'b0;
@@ -240,6 +264,7 @@ module tb_regs;
 
       write_now = (aw_fire || aw_done) && (w_fire || w_done);
       clear_expected = 1'b0;
+      empty_expected = 1'b0;
       irq_clear_expected = 1'b0;
       if (write_now) begin
         if (ar_fire && write_address[11:2] == s_axil_araddr[11:2])
@@ -252,6 +277,8 @@ module tb_regs;
         end
         if (write_strobe[0] && write_address[11:2] == 10'h004 && write_value[0])
           clear_expected = 1'b1;
+        if (write_strobe[0] && write_address[11:2] == 10'h004 && write_value[1])
+          empty_expected = 1'b1;
         aw_done = 1'b0;
         w_done = 1'b0;
         b_expected = 1'b1;
@@ -281,6 +308,9 @@ module tb_regs;
     irq_status = 3'd0;
     last_fail_tag = 7'd0;
     last_fail_cause = 4'd0;
+    fail_count = 5'd0;
+    fail_overflow = 1'b0;
+    fail_entry = '0;
     rst = 1'b1;
     repeat (4) @(posedge clk);
     #0.1;
@@ -306,9 +336,12 @@ module tb_regs;
 
     if (same_cycle == 0)
       fail("no read ever met a write to the same register");
+    if (entry_reads == 0)
+      fail("no read of a held fail log entry");
     if (first_cycle_transfers != 21)
       fail($sformatf("%0d of 21 resets followed by a transfer in the first cycle", first_cycle_transfers));
-    $display("%0d writes, %0d reads, %0d reads meeting a write to the same register", writes, reads, same_cycle);
+    $display("%0d writes, %0d reads, %0d reads meeting a write to the same register, %0d reads of held fail log entries",
+             writes, reads, same_cycle, entry_reads);
     if (errors == 0)
       $display("PASS tb_regs");
     else
diff --git a/tests/lane/tb_lane.sv b/tests/lane/tb_lane.sv
index 8a5e39d..89fe562 100644
--- a/tests/lane/tb_lane.sv
+++ b/tests/lane/tb_lane.sv
@@ -1,4 +1,4 @@
-// Lane bench: rsd_lane alone against a textbook Berlekamp-Massey, Chien and Forney decoder
+// Lane bench: rsd_lane alone against a textbook Berlekamp-Massey, Chien and Forney decoder with a root count
 
 module tb_lane;
 
@@ -17,10 +17,11 @@ module tb_lane;
   localparam int KIND_NOISE = 5;
   localparam int KIND_VANISHING_P2 = 6;
   localparam int KIND_VANISHING_P4 = 7;
-  localparam int KINDS = 8;
+  localparam int KIND_SHORT = 8;
+  localparam int KINDS = 9;
 
   string kind_name [KINDS] = '{"codeword", "beyond capability", "three errors", "Xi corner", "Xi sweep",
-                               "random syndromes", "vanishing sigma_1", "vanishing sigma_2"};
+                               "random syndromes", "vanishing sigma_1", "vanishing sigma_2", "short root count"};
 
   typedef struct packed {
     logic [5:0]  n;
@@ -32,6 +33,7 @@ module tb_lane;
 
   typedef struct packed {
     logic            uncorrectable;
+    logic            logged;
     logic [3:0][7:0] slot_value;
     logic [1:0]      rec_valid;
     logic [1:0][4:0] rec_page;
@@ -80,6 +82,7 @@ module tb_lane;
   logic             out_seg;
   logic [10:0]      out_column;
   logic             out_uncorrectable;
+  logic             out_logged;
   logic [3:0][7:0]  out_slot_value;
   logic [1:0]       out_rec_valid;
   logic [1:0][4:0]  out_rec_page;
@@ -106,6 +109,7 @@ module tb_lane;
     .out_seg           (out_seg),
     .out_column        (out_column),
     .out_uncorrectable (out_uncorrectable),
+    .out_logged        (out_logged),
     .out_slot_value    (out_slot_value),
     .out_rec_valid     (out_rec_valid),
     .out_rec_page      (out_rec_page),
@@ -229,9 +233,14 @@ module tb_lane;
 
   // reference decoder
   // Plain Berlekamp-Massey on Xi_1..Xi_N, Chien search below n, Forney's formula at each root.
-  // reference_length is the recurrence length L of the last call, or -1 where the locator fails.
+  // A column with fewer distinct roots below n than L + f is uncorrectable and logged.
+  // reference_length is the recurrence length L of the last call, or -1 where the locator fails,
+  // and reference_roots the number of roots below n.
   int reference_extra_records = 0;
   int reference_length = -1;
+  int reference_roots = 0;
+  int reference_repeated = 0;
+  int reference_full_repeated = 0;
 
   function automatic result_t reference(input params_t prm, input logic [31:0] synd);
     result_t    res;
@@ -255,10 +264,12 @@ module tb_lane;
     logic [7:0] x_inverse;
     logic [7:0] derivative;
     logic [7:0] value;
+    logic       repeated;
     int         slot;
 
     res = '0;
     reference_length = -1;
+    reference_roots = 0;
     f = int'(prm.erasures);
     parity = int'(prm.parity);
     s = '0;
@@ -314,6 +325,27 @@ module tb_lane;
 
     psi = poly_mul(sigma, lambda, 9);
     omega = poly_mul(s, psi, parity);
+
+    // A root where Psi' vanishes is a repeated one, so its column must fail the count.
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
+    if (repeated) reference_repeated++;
+    if (reference_roots < length + f) begin
+      res.uncorrectable = 1'b1;
+      res.logged = 1'b1;
+      return res;
+    end
+
     records = 0;
     for (int p = 0; p < 32 && p < int'(prm.n); p++) begin
       x_inverse = alpha_power(-p);
@@ -325,6 +357,7 @@ module tb_lane;
         if (derivative == 8'h00) begin
           res = '0;
           res.uncorrectable = 1'b1;
+          reference_full_repeated++;
           return res;
         end
         value = mul(poly_eval(omega, x_inverse), inv(derivative));
@@ -490,11 +523,14 @@ module tb_lane;
   int       records_seen = 0;
   int       kind_columns [KINDS] = '{default: 0};
   int       kind_uncorrectable [KINDS] = '{default: 0};
+  int       kind_logged [KINDS] = '{default: 0};
+  int       logged_with_erasures = 0;
   int       truth_checked = 0;
   logic     inverse_done = 1'b0;
   int       length_count [3] = '{0, 0, 0};
-  int       derivative_zero_count = 0;
+  int       short_count = 0;
   logic [1:0] length_before = '0;
+  logic [1:0] length_next = '0;
   logic [10:0] next_column = '0;
   pending_t pending [$];
 
@@ -510,14 +546,15 @@ module tb_lane;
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
@@ -536,7 +573,7 @@ module tb_lane;
       return;
     end
     if (!out_valid) begin
-      if (out_uncorrectable !== 1'b0 || out_rec_valid !== 2'b00) fail($sformatf("flags raised between columns, edge %0d", lane_edges));
+      if (out_uncorrectable !== 1'b0 || out_logged !== 1'b0 || out_rec_valid !== 2'b00) fail($sformatf("flags raised between columns, edge %0d", lane_edges));
       return;
     end
     if (pending.size() == 0) begin
@@ -550,6 +587,7 @@ module tb_lane;
     if (measured_latency < 0) measured_latency = latency;
     if (latency != measured_latency) fail($sformatf("latency %0d, earlier %0d, %s", latency, measured_latency, describe(item)));
     got.uncorrectable = out_uncorrectable;
+    got.logged = out_logged;
     got.slot_value = out_slot_value;
     got.rec_valid = out_rec_valid;
     got.rec_page = out_rec_page;
@@ -563,7 +601,7 @@ module tb_lane;
     for (int r = 0; r < 2; r++) begin
       if (out_rec_valid[r] && 6'(out_rec_page[r]) >= item.params.n) fail($sformatf("record names page %0d, %s", out_rec_page[r], describe(item)));
     end
-    // L rides one stage ahead of the outputs, so it was read after the previous edge.
+    // L rides two stages ahead of the outputs, so it was read after the edge before the previous one.
     if (item.length >= 0 && int'(length_before) != item.length) begin
       fail($sformatf("L %0d, expected %0d, %s", length_before, item.length, describe(item)));
     end
@@ -573,6 +611,10 @@ module tb_lane;
       uncorrectable_seen++;
       kind_uncorrectable[item.kind]++;
     end
+    if (out_logged) begin
+      kind_logged[item.kind]++;
+      if (item.params.erasures != 0) logged_with_erasures++;
+    end
     records_seen += int'(out_rec_valid[0]) + int'(out_rec_valid[1]);
   endtask
 
@@ -605,6 +647,7 @@ module tb_lane;
     int          records;
     int          low;
     logic [7:0]  error_value;
+    logic [7:0]  scale;
     logic [7:0]  alphabet [6];
 
     prm = batch.params;
@@ -688,6 +731,24 @@ module tb_lane;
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
       default: ;
     endcase
   endtask
@@ -787,6 +848,10 @@ module tb_lane;
         batches.push_back(make_batch(KIND_VANISHING_P4, 5 + below(28), 4, 0, 0, 255));
         batches.push_back(make_batch(KIND_THREE, 8, 4, 0, 3, 200));
         batches.push_back(make_batch(KIND_THREE, 20, 4, 0, 3, 200));
+        batches.push_back(make_batch(KIND_SHORT, 8, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_SHORT, 20, 4, 0, 3, 16));
+        batches.push_back(make_batch(KIND_SHORT, 8, 4, 2, 1, 16));
+        batches.push_back(make_batch(KIND_SHORT, 12, 4, 1, 1, 16));
       end
       3: begin
         random_batches = 600;
@@ -825,6 +890,8 @@ module tb_lane;
     result_t     truth;
     result_t     expected;
     pending_t    item;
+    int          want_length;
+    int          want_roots;
 
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     prng_state = prng_state ^ (32'(seed) * 32'h9E3779B9);
@@ -859,15 +926,23 @@ module tb_lane;
               expected = reference(current[c].params, synd);
               item.length = reference_length;
               if (reference_length >= 0 && !expected.uncorrectable) length_count[reference_length]++;
-              if (reference_length >= 0 && expected.uncorrectable) derivative_zero_count++;
+              if (reference_length >= 0 && expected.uncorrectable) short_count++;
               if (truth_known) begin
                 truth_checked++;
                 if (!same(expected, truth)) fail($sformatf("reference %s, truth %s, n %0d P %0d f %0d synd %08x",
                                                            show(expected), show(truth), current[c].params.n,
                                                            current[c].params.parity, current[c].params.erasures, synd));
               end
-              if ((current[c].kind == KIND_VANISHING_P2 || current[c].kind == KIND_VANISHING_P4) && !expected.uncorrectable) begin
-                fail($sformatf("reference passes syndromes %08x, whose locator has a vanishing top coefficient", synd));
+              if ((current[c].kind == KIND_VANISHING_P2 || current[c].kind == KIND_VANISHING_P4) && (!expected.uncorrectable || expected.logged)) begin
+                fail($sformatf("reference passes or logs syndromes %08x, whose locator has a vanishing top coefficient", synd));
+              end
+              if (current[c].kind == KIND_SHORT) begin
+                want_length = current[c].erasures == 0 ? 2 : 1;
+                want_roots = current[c].erasures == 0 ? int'(current[c].n > 15) : current[c].erasures;
+                if (!expected.logged || reference_length != want_length || reference_roots != want_roots) begin
+                  fail($sformatf("reference gives L %0d and %0d roots for a short count, expected L %0d and %0d roots, n %0d f %0d synd %08x",
+                                 reference_length, reference_roots, want_length, want_roots, current[c].n, current[c].erasures, synd));
+                end
               end
               item.params = current[c].params;
               item.synd = synd;
@@ -907,7 +982,8 @@ module tb_lane;
             reset_edges--;
           end
           check_outputs();
-          length_before = dut.length_q[9];
+          length_before = length_next;
+          length_next = dut.length_q[8];
           if (waiting) begin
             item.entry_edge = lane_edges;
             pending.push_back(item);
@@ -931,11 +1007,16 @@ module tb_lane;
     // summary
     $display("columns %0d, uncorrectable %0d, records %0d, checked against the injected errors %0d",
              columns_checked, uncorrectable_seen, records_seen, truth_checked);
-    $display("corrected with L = 0, 1, 2: %0d, %0d, %0d; uncorrectable at a root where Psi' = 0: %0d",
-             length_count[0], length_count[1], length_count[2], derivative_zero_count);
+    $display("corrected with L = 0, 1, 2: %0d, %0d, %0d; fewer roots than L + f: %0d, of which %0d with a root where Psi' = 0",
+             length_count[0], length_count[1], length_count[2], short_count, reference_repeated);
     for (int k = 0; k < KINDS; k++) begin
-      $display("kind %s: columns %0d, uncorrectable %0d", kind_name[k], kind_columns[k], kind_uncorrectable[k]);
+      $display("kind %s: columns %0d, uncorrectable %0d, logged %0d", kind_name[k], kind_columns[k],
+               kind_uncorrectable[k], kind_logged[k]);
     end
+    $display("logged with erasures: %0d", logged_with_erasures);
+    if (reference_full_repeated != 0) fail($sformatf("reference found a root where Psi' = 0 with a full root count %0d times", reference_full_repeated));
+    if (kind_logged[KIND_SHORT] != kind_columns[KIND_SHORT] || kind_columns[KIND_SHORT] == 0) fail("directed short root counts not all logged");
+    if (logged_with_erasures == 0) fail("no logged column with erasures");
     if (reference_extra_records != 0) $display("reference found more than two residual roots %0d times", reference_extra_records);
     if (!inverse_done) fail("inverse check did not finish");
     if (measured_latency < 0 || measured_latency > LATENCY_LIMIT) fail($sformatf("latency %0d", measured_latency));
