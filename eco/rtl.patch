diff --git a/design.json b/design.json
index c415f2f..0073024 100644
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/rsd_recon.sv",
     "rtl/rsd_records.sv",
     "rtl/rsd_status.sv",
+    "rtl/rsd_fail_log.sv",
     "rtl/rsd_regs.sv",
     "rtl/rsd.sv"
   ],
diff --git a/rtl/files.f b/rtl/files.f
index d5fc2b3..a15850b 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -18,5 +18,6 @@ rtl/rsd_solver.sv
 rtl/rsd_recon.sv
 rtl/rsd_records.sv
 rtl/rsd_status.sv
+rtl/rsd_fail_log.sv
 rtl/rsd_regs.sv
 rtl/rsd.sv
diff --git a/rtl/rsd.sv b/rtl/rsd.sv
index 21d82c4..527b24a 100644
--- a/rtl/rsd.sv
+++ b/rtl/rsd.sv
@@ -196,11 +196,13 @@ module rsd
   logic                       lane_seg;
   logic [LANES-1:0][10:0]     lane_column;
   logic [LANES-1:0]           lane_uncorrectable;
+  logic [LANES-1:0]           lane_logged;
   logic [LANES-1:0][3:0][7:0] lane_slot_value;
   logic [LANES-1:0][1:0]      lane_rec_valid;
   logic [LANES-1:0][1:0][4:0] lane_rec_page;
   logic [LANES-1:0][1:0][7:0] lane_rec_value;
   logic [1:0][6:0]            seg_tag;
+  logic [1:0][5:0]            seg_ctx;
   logic                       fail_push;
   logic [7:0]                 fail_cause;
   logic [6:0]                 fail_tag;
@@ -242,11 +244,13 @@ module rsd
     .out_seg              (lane_seg),
     .out_column           (lane_column),
     .out_uncorrectable    (lane_uncorrectable),
+    .out_logged           (lane_logged),
     .out_slot_value       (lane_slot_value),
     .out_rec_valid        (lane_rec_valid),
     .out_rec_page         (lane_rec_page),
     .out_rec_value        (lane_rec_value),
     .seg_tag              (seg_tag),
+    .seg_ctx              (seg_ctx),
     .fail_push            (fail_push),
     .fail_cause           (fail_cause),
     .fail_tag             (fail_tag),
@@ -323,6 +327,7 @@ module rsd
   logic        cmd_clear_cfg;
   logic        cmd_irq_clear_cfg;
   logic [2:0]  cmd_irq_mask_cfg;
+  logic [4:0]  cmd_release_cfg;
   logic [31:0] seg_done_count;
   logic [31:0] seg_failed_count;
   logic [31:0] col_corrected_count;
@@ -331,6 +336,10 @@ module rsd
   logic [2:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
+  logic [3:0]  fail_head;
+  logic [4:0]  fail_count;
+  logic [7:0]  fail_dropped;
+  logic [15:0][23:0] fail_entry;
 
   rsd_status #(
     .LANES (LANES)
@@ -357,6 +366,24 @@ module rsd
     .last_fail_cause         (last_fail_cause)
   );
 
+  rsd_fail_log #(
+    .LANES (LANES)
+  ) u_fail_log (
+    .clk             (core_clk),
+    .rst             (core_rst),
+    .advance         (advance),
+    .lane_seg        (lane_seg),
+    .group_column    (lane_column[0]),
+    .lane_logged     (lane_logged),
+    .seg_tag         (seg_tag),
+    .seg_ctx         (seg_ctx),
+    .cmd_release_cfg (cmd_release_cfg),
+    .head            (fail_head),
+    .count           (fail_count),
+    .dropped         (fail_dropped),
+    .entry           (fail_entry)
+  );
+
   rsd_regs #(
     .LANES (LANES)
   ) u_regs (
@@ -383,6 +410,7 @@ module rsd
     .cmd_clear_cfg           (cmd_clear_cfg),
     .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
     .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
+    .cmd_release_cfg         (cmd_release_cfg),
     .seg_done_count          (seg_done_count),
     .seg_failed_count        (seg_failed_count),
     .col_corrected_count     (col_corrected_count),
@@ -390,7 +418,11 @@ module rsd
     .sym_corrected_count     (sym_corrected_count),
     .irq_status              (irq_status),
     .last_fail_tag           (last_fail_tag),
-    .last_fail_cause         (last_fail_cause)
+    .last_fail_cause         (last_fail_cause),
+    .fail_head               (fail_head),
+    .fail_count              (fail_count),
+    .fail_dropped            (fail_dropped),
+    .fail_entry              (fail_entry)
   );
 
 endmodule
diff --git a/rtl/rsd_fail_log.sv b/rtl/rsd_fail_log.sv
new file mode 100644
index 0000000..f4722ba
--- /dev/null
+++ b/rtl/rsd_fail_log.sv
@@ -0,0 +1,138 @@
+// Fail log: a ring of 16 column addresses on the core clock, for the columns that the lanes flag.
+//
+// The flags of a lane output group are registered once as the pipeline advances. On the next edge a
+// release first frees the oldest entries, and the registered columns then take the free entries
+// behind the others in lane order, or are dropped and counted when none is left. Entries are written
+// only at the tail, so an entry never changes while the ring holds it.
+
+module rsd_fail_log #(
+  parameter int LANES = 2
+) (
+  input  logic                   clk,
+  input  logic                   rst,
+  input  logic                   advance,
+  input  logic                   lane_seg,
+  input  logic [10:0]            group_column,
+  input  logic [LANES-1:0]       lane_logged,
+  input  logic [1:0][6:0]        seg_tag,
+  input  logic [1:0][5:0]        seg_ctx,
+  input  logic [4:0]             cmd_release_cfg,
+  output logic [3:0]             head,
+  output logic [4:0]             count,
+  output logic [7:0]             dropped,
+  output logic [15:0][23:0]      entry
+);
+
+  localparam int ENTRIES = 16;
+
+  // release command edge
+  // The command holds its amount for one control cycle and is zero otherwise, so an amount of zero
+  // never reaches the ring, which is what a release of zero asks for.
+  logic       release_level;
+  logic [4:0] release_amount;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      release_level <= 1'b0;
+      release_amount <= 5'd0;
+    end else begin
+      release_level <= cmd_release_cfg != 5'd0;
+      release_amount <= release_level ? 5'd0 : cmd_release_cfg;
+    end
+  end
+
+  // logged columns of the group
+  // Registering them here keeps the late advance away from the entry enables. The entry is still
+  // written an edge before the record queue can first offer the column's record.
+  logic [LANES-1:0] take;
+  logic [10:0]      column;
+  logic [6:0]       tag;
+  logic [5:0]       ctx;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      take <= '0;
+    end else begin
+      take <= advance ? lane_logged : '0;
+    end
+  end
+
+  // The columns of a group are consecutive, so the first one names them all.
+  always_ff @(posedge clk) begin
+    column <= group_column;
+    tag <= seg_tag[lane_seg];
+    ctx <= seg_ctx[lane_seg];
+  end
+
+  // release first
+  logic [4:0] released;
+  logic [4:0] kept;
+
+  assign released = release_amount >= count ? count : release_amount;
+  assign kept = count - released;
+
+  // columns in lane order, where an entry is free after the release
+  // Column j has room when count + j <= 15 or when the release frees at least count + j - 15
+  // entries. Both are compared with constants, so the subtraction above stays off the accept flags.
+  logic [2:0]             taken;
+  logic [2:0]             accepted;
+  logic [LANES-1:0][10:0] offer;
+  logic [LANES-1:0]       accept;
+  logic                   room;
+
+  always_comb begin
+    taken = 3'd0;
+    offer = '0;
+    for (int i = 0; i < LANES; i++) begin
+      if (take[i]) offer[taken] = column + 11'(i);
+      taken = taken + 3'(take[i]);
+    end
+    accepted = 3'd0;
+    for (int j = 0; j < LANES; j++) begin
+      room = count <= 5'(ENTRIES - 1 - j);
+      for (int m = 1; m <= LANES; m++) begin
+        if (count == 5'(ENTRIES - 1 - j + m) && release_amount >= 5'(m)) room = 1'b1;
+      end
+      accept[j] = 3'(j) < taken && room;
+      accepted = accepted + 3'(accept[j]);
+    end
+  end
+
+  // entries from the tail on
+  // The tail is kept in its own register, equal to head + count, and a release does not move it, so
+  // the entry selects are decoded straight from flops and only the accept flags arrive late.
+  logic [3:0] tail;
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < ENTRIES; k++) begin
+      for (int j = 0; j < LANES; j++) begin
+        if (accept[j] && tail + 4'(j) == 4'(k)) entry[k] <= {tag, ctx, offer[j]};
+      end
+    end
+  end
+
+  // head, tail, count and dropped columns
+  // The dropped count adds a late value of at most LANES, so the sums are formed ahead and selected.
+  logic [LANES:0][7:0] dropped_plus;
+
+  always_comb begin
+    for (int m = 0; m <= LANES; m++) begin
+      dropped_plus[m] = dropped + 8'(m);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      head <= 4'd0;
+      tail <= 4'd0;
+      count <= 5'd0;
+      dropped <= 8'd0;
+    end else begin
+      head <= head + released[3:0];
+      tail <= tail + 4'(accepted);
+      count <= kept + 5'(accepted);
+      dropped <= dropped_plus[taken - accepted];
+    end
+  end
+
+endmodule
diff --git a/rtl/rsd_lane.sv b/rtl/rsd_lane.sv
index f38c7aa..a6b3b05 100644
--- a/rtl/rsd_lane.sv
+++ b/rtl/rsd_lane.sv
@@ -3,6 +3,8 @@
 // is a closed form of the Berlekamp-Massey result kept scaled by its denominator, because neither the
 // roots of Psi nor Omega/Psi' depend on that scale, so the only divisions are the four at the roots.
 // Segment parameters are read again at each stage that needs them, through the segment bit of the column.
+// A column whose locator has 2L <= N but whose Psi has fewer distinct roots below n than L + f is
+// uncorrectable, and a second flag marks it for the fail log.
 
 module rsd_lane
   import rsd_pkg::*;
@@ -22,6 +24,7 @@ module rsd_lane
   output logic             out_seg,
   output logic [10:0]      out_column,
   output logic             out_uncorrectable,
+  output logic             out_logged,
   output logic [3:0][7:0]  out_slot_value,
   output logic [1:0]       out_rec_valid,
   output logic [1:0][4:0]  out_rec_page,
@@ -86,6 +89,7 @@ module rsd_lane
   logic [2:0][7:0] sigma_q3;
   logic [1:0]      length_q3;
   logic            fail_q3;
+  logic            too_long_q3;
 
   rsd_lane_locator u_locator (
     .clk      (clk),
@@ -95,7 +99,8 @@ module rsd_lane
     .excess   (excess_q1),
     .sigma    (sigma_q3),
     .length   (length_q3),
-    .fail     (fail_q3)
+    .fail     (fail_q3),
+    .too_long (too_long_q3)
   );
 
   // stage 4: errata locator Psi = sigma Lambda and evaluator Omega = T sigma mod x^P
@@ -141,16 +146,21 @@ module rsd_lane
     end
   end
 
-  // Fail and L ride along to the error-value stages. L + f is the degree of Psi, which is what a
-  // root count would be compared with there.
+  // The locator flags and L ride along to the error-value stages, where L + f, the degree of Psi,
+  // is compared with the root count.
   logic       fail_q [4:9];
-  logic [1:0] length_q [4:9];
+  logic       too_long_q [4:8];
+  logic [1:0] length_q [4:8];
 
   always_ff @(posedge clk) begin
     fail_q[4] <= fail_q3;
+    too_long_q[4] <= too_long_q3;
     length_q[4] <= length_q3;
     for (int s = 5; s <= 9; s++) begin
       fail_q[s] <= fail_q[s - 1];
+    end
+    for (int s = 5; s <= 8; s++) begin
+      too_long_q[s] <= too_long_q[s - 1];
       length_q[s] <= length_q[s - 1];
     end
   end
@@ -199,6 +209,26 @@ module rsd_lane
     point_page_q[9] <= point_page_q[8];
   end
 
+  // stage 9: distinct roots against the degree of Psi
+  // With 2L <= N and a non-zero top coefficient, Psi has degree L + f <= 4, so the four points of
+  // the search count every distinct root below n. A vanishing top coefficient leaves Psi below that
+  // degree, so such a column is logged whatever the search found.
+  logic [2:0] root_count;
+  logic [2:0] degree;
+  logic       logged_q9;
+
+  always_comb begin
+    root_count = 3'd0;
+    for (int k = 0; k < 4; k++) begin
+      root_count = root_count + 3'(point_valid_q[8][k]);
+    end
+    degree = 3'(length_q[8]) + seg_erasures[seg_q[8]];
+  end
+
+  always_ff @(posedge clk) begin
+    logged_q9 <= !too_long_q[8] && (fail_q[8] || root_count < degree);
+  end
+
   // stage 10: route to slots and records
   // An erased point goes to the slot counted by the erased points below it, which is the number of
   // erased pages below it, because every erased page of a correctable column is a root. At most two
@@ -214,7 +244,7 @@ module rsd_lane
   logic            corrected;
 
   always_comb begin
-    uncorrectable = fail_q[9] || |(point_valid_q[9] & derivative_zero);
+    uncorrectable = fail_q[9] || logged_q9 || |(point_valid_q[9] & derivative_zero);
     slot_value = '0;
     rec_valid = '0;
     rec_page = '0;
@@ -241,9 +271,11 @@ module rsd_lane
   always_ff @(posedge clk) begin
     if (rst) begin
       out_uncorrectable <= 1'b0;
+      out_logged <= 1'b0;
       out_rec_valid <= '0;
     end else begin
       out_uncorrectable <= uncorrectable && valid_q[STAGES-1];
+      out_logged <= logged_q9 && valid_q[STAGES-1];
       out_rec_valid <= rec_valid & {2{valid_q[STAGES-1]}};
     end
   end
diff --git a/rtl/rsd_lane_locator.sv b/rtl/rsd_lane_locator.sv
index 9c5236e..b888502 100644
--- a/rtl/rsd_lane_locator.sv
+++ b/rtl/rsd_lane_locator.sv
@@ -2,7 +2,8 @@
 // The first stage picks the Forney syndromes Xi_1..Xi_N out of T and forms the products of the
 // Peterson solution. The second decides the recurrence length L from zero tests alone and hands on
 // sigma scaled by its denominator, which leaves the roots and the error values unchanged, so no
-// division is needed here.
+// division is needed here. Besides the fail flag it tells a locator with 2L > N from one whose top
+// coefficient vanishes, because only the second kind is judged by the root count.
 
 module rsd_lane_locator
   import rsd_pkg::*;
@@ -14,7 +15,8 @@ module rsd_lane_locator
   input  logic            excess,
   output logic [2:0][7:0] sigma,
   output logic [1:0]      length,
-  output logic            fail
+  output logic            fail,
+  output logic            too_long
 );
 
   // Squaring is linear over GF(2), so it is written as a sum of the squared basis elements.
@@ -69,6 +71,8 @@ module rsd_lane_locator
   logic clean;
   logic single;
   logic double;
+  logic single_length;
+  logic double_length;
   logic determinant_zero;
   logic numerator1_zero;
   logic numerator2_zero;
@@ -80,6 +84,9 @@ module rsd_lane_locator
     clean = &xi_zero_q;
     single = !xi_zero_q[1] && !xi_zero_q[2] && (span_q == 3'd2 || (span_q == 3'd3 && determinant_zero) || (span_q >= 3'd4 && determinant_zero && numerator1_zero));
     double = span_q >= 3'd4 && !determinant_zero && !numerator2_zero;
+    // the same lengths with a vanishing top coefficient allowed
+    single_length = !xi_zero_q[1] && (span_q == 3'd2 || (span_q == 3'd3 && determinant_zero) || (span_q >= 3'd4 && determinant_zero && numerator1_zero));
+    double_length = span_q >= 3'd4 && !determinant_zero;
   end
 
   // scaled sigma
@@ -95,6 +102,7 @@ module rsd_lane_locator
       length <= 2'd2;
     end
     fail <= excess_q || !(clean || single || double);
+    too_long <= excess_q || !(clean || single_length || double_length);
   end
 
 endmodule
diff --git a/rtl/rsd_regs.sv b/rtl/rsd_regs.sv
index 24f79de..9536484 100644
--- a/rtl/rsd_regs.sv
+++ b/rtl/rsd_regs.sv
@@ -3,8 +3,8 @@
 // The slave takes one write and one read at a time. A write is carried out in
 // the cycle its later half (address or data) is taken, and a read samples its
 // register in the cycle its address is taken, so a read and a write meeting in
-// one cycle return the value before the write. Core-side values are read
-// directly, because the two clocks are synchronous.
+// one cycle return the value before the write. Core-side values, the fail log's
+// entries among them, are read directly, because the two clocks are synchronous.
 
 module rsd_regs #(
   parameter int LANES = 2
@@ -32,6 +32,7 @@ module rsd_regs #(
   output logic        cmd_clear_cfg,
   output logic        cmd_irq_clear_cfg,
   output logic [2:0]  cmd_irq_mask_cfg,
+  output logic [4:0]  cmd_release_cfg,
   input  logic [31:0] seg_done_count,
   input  logic [31:0] seg_failed_count,
   input  logic [31:0] col_corrected_count,
@@ -39,7 +40,11 @@ module rsd_regs #(
   input  logic [31:0] sym_corrected_count,
   input  logic [2:0]  irq_status,
   input  logic [6:0]  last_fail_tag,
-  input  logic [3:0]  last_fail_cause
+  input  logic [3:0]  last_fail_cause,
+  input  logic [3:0]  fail_head,
+  input  logic [4:0]  fail_count,
+  input  logic [7:0]  fail_dropped,
+  input  logic [15:0][23:0] fail_entry
 );
 
   // register addresses, bits 11:2
@@ -54,21 +59,24 @@ module rsd_regs #(
   localparam logic [9:0] ADDR_COL_UNCORRECTABLE = 10'h00B;
   localparam logic [9:0] ADDR_SYM_CORRECTED = 10'h00C;
   localparam logic [9:0] ADDR_LAST_FAIL = 10'h00D;
+  localparam logic [9:0] ADDR_FAIL_STATUS = 10'h040;
+  localparam logic [9:0] ADDR_FAIL_RELEASE = 10'h041;
+  localparam logic [9:0] ADDR_FAIL_ENTRY = 10'h050;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5253_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h5253_4402;
 
   // write channels
   logic        aw_held;
   logic [9:0]  aw_addr;
   logic        w_held;
-  logic [2:0]  w_data;
+  logic [4:0]  w_data;
   logic        w_strb;
   logic        bvalid;
   logic        aw_fire;
   logic        w_fire;
   logic        write_fire;
   logic [9:0]  write_addr;
-  logic [2:0]  write_data;
+  logic [4:0]  write_data;
   logic        write_strb;
 
   assign s_axil_awready = ~aw_held & ~bvalid & ~rst;
@@ -81,7 +89,7 @@ module rsd_regs #(
   assign write_fire = (aw_held | aw_fire) & (w_held | w_fire);
   assign write_addr = aw_held ? aw_addr : s_axil_awaddr[11:2];
   // only byte 0 holds writable bits
-  assign write_data = w_held ? w_data : s_axil_wdata[2:0];
+  assign write_data = w_held ? w_data : s_axil_wdata[4:0];
   assign write_strb = w_held ? w_strb : s_axil_wstrb[0];
 
   always_ff @(posedge clk) begin
@@ -107,7 +115,7 @@ module rsd_regs #(
     if (aw_fire)
       aw_addr <= s_axil_awaddr[11:2];
     if (w_fire) begin
-      w_data <= s_axil_wdata[2:0];
+      w_data <= s_axil_wdata[4:0];
       w_strb <= s_axil_wstrb[0];
     end
   end
@@ -124,6 +132,7 @@ module rsd_regs #(
       cmd_clear_cfg <= 1'b0;
       cmd_irq_clear_cfg <= 1'b0;
       cmd_irq_mask_cfg <= 3'd0;
+      cmd_release_cfg <= 5'd0;
     end else begin
       if (byte0_write && write_addr == ADDR_IRQ_ENABLE)
         irq_enable <= write_data[2:0];
@@ -131,6 +140,7 @@ module rsd_regs #(
       cmd_irq_clear_cfg <= byte0_write && write_addr == ADDR_IRQ_STATUS;
       if (byte0_write && write_addr == ADDR_IRQ_STATUS)
         cmd_irq_mask_cfg <= write_data[2:0];
+      cmd_release_cfg <= (byte0_write && write_addr == ADDR_FAIL_RELEASE) ? write_data[4:0] : 5'd0;
     end
   end
 
@@ -138,12 +148,24 @@ module rsd_regs #(
   logic        ar_fire;
   logic        rvalid;
   logic [31:0] read_value;
+  logic        entry_hit;
+  logic [3:0]  entry_index;
+  logic        entry_held;
+  logic [23:0] entry_value;
+  logic [31:0] entry_read;
 
   assign s_axil_arready = ~rvalid & ~rst;
   assign s_axil_rvalid = rvalid & ~rst;
   assign s_axil_rresp = 2'b00;
   assign ar_fire = s_axil_arvalid & s_axil_arready;
 
+  // fail log entry i, counted from the head, zero at or above the count
+  assign entry_hit = s_axil_araddr[11:6] == ADDR_FAIL_ENTRY[9:4];
+  assign entry_index = s_axil_araddr[5:2];
+  assign entry_held = {1'b0, entry_index} < fail_count;
+  assign entry_value = fail_entry[4'(fail_head + entry_index)];
+  assign entry_read = {entry_value[23:17], 3'd0, entry_value[16:11], entry_value[10:0], 5'd0};
+
   always_comb begin
     case (s_axil_araddr[11:2])
       ADDR_ID:                read_value = BLOCK_ID;
@@ -156,7 +178,8 @@ module rsd_regs #(
       ADDR_COL_UNCORRECTABLE: read_value = col_uncorrectable_count;
       ADDR_SYM_CORRECTED:     read_value = sym_corrected_count;
       ADDR_LAST_FAIL:         read_value = {20'd0, last_fail_cause, 1'b0, last_fail_tag};
-      default:                read_value = 32'd0;
+      ADDR_FAIL_STATUS:       read_value = {16'd0, fail_dropped, 3'd0, fail_count};
+      default:                read_value = (entry_hit && entry_held) ? entry_read : 32'd0;
     endcase
   end
 
diff --git a/rtl/rsd_solver.sv b/rtl/rsd_solver.sv
index 7971c9e..4336167 100644
--- a/rtl/rsd_solver.sv
+++ b/rtl/rsd_solver.sv
@@ -31,11 +31,13 @@ module rsd_solver
   output logic                       out_seg,
   output logic [LANES-1:0][10:0]     out_column,
   output logic [LANES-1:0]           out_uncorrectable,
+  output logic [LANES-1:0]           out_logged,
   output logic [LANES-1:0][3:0][7:0] out_slot_value,
   output logic [LANES-1:0][1:0]      out_rec_valid,
   output logic [LANES-1:0][1:0][4:0] out_rec_page,
   output logic [LANES-1:0][1:0][7:0] out_rec_value,
   output logic [1:0][6:0]            seg_tag,
+  output logic [1:0][5:0]            seg_ctx,
 
   // failed segment
   output logic                       fail_push,
@@ -217,6 +219,16 @@ module rsd_solver
     end
   end
 
+  // The context copy loads on every edge while its copy is free, so that its flops stay off the late
+  // take_start enable. On the edge that takes the bank it loads the same descriptor as the others.
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (!copy_busy[s]) begin
+        seg_ctx[s] <= desc.ctx;
+      end
+    end
+  end
+
   // A copy stays busy until the record queue has sent everything of its segment.
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -409,6 +421,7 @@ module rsd_solver
       .out_seg           (lane_out_seg[i]),
       .out_column        (out_column[i]),
       .out_uncorrectable (out_uncorrectable[i]),
+      .out_logged        (out_logged[i]),
       .out_slot_value    (out_slot_value[i]),
       .out_rec_valid     (out_rec_valid[i]),
       .out_rec_page      (out_rec_page[i]),
