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
index 21d82c4..bf6eb9b 100644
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
+  logic        cmd_fail_empty_cfg;
   logic [31:0] seg_done_count;
   logic [31:0] seg_failed_count;
   logic [31:0] col_corrected_count;
@@ -331,6 +336,9 @@ module rsd
   logic [2:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
+  logic [4:0]  fail_count;
+  logic        fail_overflow;
+  logic [15:0][23:0] fail_entry;
 
   rsd_status #(
     .LANES (LANES)
@@ -357,6 +365,23 @@ module rsd
     .last_fail_cause         (last_fail_cause)
   );
 
+  rsd_fail_log #(
+    .LANES (LANES)
+  ) u_fail_log (
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .advance       (advance),
+    .lane_seg      (lane_seg),
+    .lane_column   (lane_column),
+    .lane_logged   (lane_logged),
+    .seg_tag       (seg_tag),
+    .seg_ctx       (seg_ctx),
+    .cmd_empty_cfg (cmd_fail_empty_cfg),
+    .count         (fail_count),
+    .overflow      (fail_overflow),
+    .entry         (fail_entry)
+  );
+
   rsd_regs #(
     .LANES (LANES)
   ) u_regs (
@@ -383,6 +408,7 @@ module rsd
     .cmd_clear_cfg           (cmd_clear_cfg),
     .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
     .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
+    .cmd_fail_empty_cfg      (cmd_fail_empty_cfg),
     .seg_done_count          (seg_done_count),
     .seg_failed_count        (seg_failed_count),
     .col_corrected_count     (col_corrected_count),
@@ -390,7 +416,10 @@ module rsd
     .sym_corrected_count     (sym_corrected_count),
     .irq_status              (irq_status),
     .last_fail_tag           (last_fail_tag),
-    .last_fail_cause         (last_fail_cause)
+    .last_fail_cause         (last_fail_cause),
+    .fail_count              (fail_count),
+    .fail_overflow           (fail_overflow),
+    .fail_entry              (fail_entry)
   );
 
 endmodule
diff --git a/rtl/rsd_fail_log.sv b/rtl/rsd_fail_log.sv
new file mode 100644
index 0000000..170a48f
--- /dev/null
+++ b/rtl/rsd_fail_log.sv
@@ -0,0 +1,94 @@
+// Fail log: the address of each column that passed the locator checks but came out of the root
+// search short.
+//
+// The logged columns of a lane output group are taken as the pipeline advances, in lane order, into
+// the next free entries, and an entry is never rewritten while the log holds it. Entries at or above
+// the count are never read, so they have no reset. Columns that find the log full are dropped and set
+// the overflow bit. The empty command arrives as a one-cycle level from the control clock and acts
+// once, at its rising edge, together with the columns of its cycle.
+
+module rsd_fail_log #(
+  parameter int LANES = 2
+) (
+  input  logic                   clk,
+  input  logic                   rst,
+  input  logic                   advance,
+  input  logic                   lane_seg,
+  input  logic [LANES-1:0][10:0] lane_column,
+  input  logic [LANES-1:0]       lane_logged,
+  input  logic [1:0][6:0]        seg_tag,
+  input  logic [1:0][5:0]        seg_ctx,
+  input  logic                   cmd_empty_cfg,
+  output logic [4:0]             count,
+  output logic                   overflow,
+  output logic [15:0][23:0]      entry
+);
+
+  localparam int ENTRIES = 16;
+
+  // command edge
+  logic empty_level;
+  logic empty_pulse;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      empty_level <= 1'b0;
+      empty_pulse <= 1'b0;
+    end else begin
+      empty_level <= cmd_empty_cfg;
+      empty_pulse <= cmd_empty_cfg & ~empty_level;
+    end
+  end
+
+  // logged columns of the group, packed in lane order
+  // The lane flags are low between columns, but they hold while the pipeline waits.
+  logic [LANES-1:0]       take;
+  logic [1:0]             taken;
+  logic [LANES-1:0][10:0] packed_column;
+
+  always_comb begin
+    taken = 2'd0;
+    packed_column = '0;
+    for (int i = 0; i < LANES; i++) begin
+      take[i] = advance & lane_logged[i];
+      if (take[i]) packed_column[taken] = lane_column[i];
+      taken = taken + 2'(take[i]);
+    end
+  end
+
+  // entries from the first free one on
+  // The first free entry is decoded from registers alone, so that only the lane flags arrive late
+  // at the wide entry enables. A log emptied in this cycle starts again at entry 0, and a full one
+  // has no first free entry.
+  logic [4:0]         base;
+  logic [4:0]         filled;
+  logic [ENTRIES-1:0] first;
+  logic [6:0]         tag;
+  logic [5:0]         ctx;
+
+  assign base = empty_pulse ? 5'd0 : count;
+  assign filled = base + 5'(taken);
+  assign first = ENTRIES'(1) << base;
+  assign tag = seg_tag[lane_seg];
+  assign ctx = seg_ctx[lane_seg];
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < ENTRIES; k++) begin
+      for (int j = 0; j < LANES && j <= k; j++) begin
+        if (j < int'(taken) && first[k - j]) entry[k] <= {tag, ctx, packed_column[j]};
+      end
+    end
+  end
+
+  // count and overflow
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count <= 5'd0;
+      overflow <= 1'b0;
+    end else begin
+      count <= filled > 5'(ENTRIES) ? 5'(ENTRIES) : filled;
+      overflow <= (overflow & ~empty_pulse) | (filled > 5'(ENTRIES));
+    end
+  end
+
+endmodule
diff --git a/rtl/rsd_lane.sv b/rtl/rsd_lane.sv
index f38c7aa..d6e5a74 100644
--- a/rtl/rsd_lane.sv
+++ b/rtl/rsd_lane.sv
@@ -3,6 +3,8 @@
 // is a closed form of the Berlekamp-Massey result kept scaled by its denominator, because neither the
 // roots of Psi nor Omega/Psi' depend on that scale, so the only divisions are the four at the roots.
 // Segment parameters are read again at each stage that needs them, through the segment bit of the column.
+// A column that passes the locator checks but has fewer roots below n than the degree of Psi is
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
@@ -141,16 +144,18 @@ module rsd_lane
     end
   end
 
-  // Fail and L ride along to the error-value stages. L + f is the degree of Psi, which is what a
-  // root count would be compared with there.
+  // Fail and L ride along to the error-value stages, where L + f, the degree of Psi, is compared
+  // with the root count.
   logic       fail_q [4:9];
-  logic [1:0] length_q [4:9];
+  logic [1:0] length_q [4:8];
 
   always_ff @(posedge clk) begin
     fail_q[4] <= fail_q3;
     length_q[4] <= length_q3;
     for (int s = 5; s <= 9; s++) begin
       fail_q[s] <= fail_q[s - 1];
+    end
+    for (int s = 5; s <= 8; s++) begin
       length_q[s] <= length_q[s - 1];
     end
   end
@@ -199,11 +204,32 @@ module rsd_lane
     point_page_q[9] <= point_page_q[8];
   end
 
+  // stage 9: root count against the degree of Psi
+  // A column that passes the locator checks has a Psi of degree L + f <= 4, so the four points of
+  // the search count every root below n. Where the locator fails, the three-bit degree can wrap,
+  // which does not matter because the column is lost anyway.
+  logic [2:0] root_count;
+  logic [2:0] degree;
+  logic       short_q9;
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
+    short_q9 <= root_count < degree;
+  end
+
   // stage 10: route to slots and records
   // An erased point goes to the slot counted by the erased points below it, which is the number of
   // erased pages below it, because every erased page of a correctable column is a root. At most two
   // points of a correctable column lie on other pages, as they are roots of sigma.
   logic            uncorrectable;
+  logic            logged;
   logic [3:0][7:0] slot_value;
   logic [1:0]      rec_valid;
   logic [1:0][4:0] rec_page;
@@ -214,7 +240,8 @@ module rsd_lane
   logic            corrected;
 
   always_comb begin
-    uncorrectable = fail_q[9] || |(point_valid_q[9] & derivative_zero);
+    uncorrectable = fail_q[9] || short_q9 || |(point_valid_q[9] & derivative_zero);
+    logged = !fail_q[9] && short_q9;
     slot_value = '0;
     rec_valid = '0;
     rec_page = '0;
@@ -241,9 +268,11 @@ module rsd_lane
   always_ff @(posedge clk) begin
     if (rst) begin
       out_uncorrectable <= 1'b0;
+      out_logged <= 1'b0;
       out_rec_valid <= '0;
     end else begin
       out_uncorrectable <= uncorrectable && valid_q[STAGES-1];
+      out_logged <= logged && valid_q[STAGES-1];
       out_rec_valid <= rec_valid & {2{valid_q[STAGES-1]}};
     end
   end
diff --git a/rtl/rsd_regs.sv b/rtl/rsd_regs.sv
index 24f79de..837cfd7 100644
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
+  output logic        cmd_fail_empty_cfg,
   input  logic [31:0] seg_done_count,
   input  logic [31:0] seg_failed_count,
   input  logic [31:0] col_corrected_count,
@@ -39,7 +40,10 @@ module rsd_regs #(
   input  logic [31:0] sym_corrected_count,
   input  logic [2:0]  irq_status,
   input  logic [6:0]  last_fail_tag,
-  input  logic [3:0]  last_fail_cause
+  input  logic [3:0]  last_fail_cause,
+  input  logic [4:0]  fail_count,
+  input  logic        fail_overflow,
+  input  logic [15:0][23:0] fail_entry
 );
 
   // register addresses, bits 11:2
@@ -54,8 +58,10 @@ module rsd_regs #(
   localparam logic [9:0] ADDR_COL_UNCORRECTABLE = 10'h00B;
   localparam logic [9:0] ADDR_SYM_CORRECTED = 10'h00C;
   localparam logic [9:0] ADDR_LAST_FAIL = 10'h00D;
+  localparam logic [9:0] ADDR_FAIL_STATUS = 10'h040;
+  localparam logic [9:0] ADDR_FAIL_ENTRY = 10'h050;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5253_4401;
+  localparam logic [31:0] BLOCK_ID = 32'h5253_4402;
 
   // write channels
   logic        aw_held;
@@ -124,10 +130,12 @@ module rsd_regs #(
       cmd_clear_cfg <= 1'b0;
       cmd_irq_clear_cfg <= 1'b0;
       cmd_irq_mask_cfg <= 3'd0;
+      cmd_fail_empty_cfg <= 1'b0;
     end else begin
       if (byte0_write && write_addr == ADDR_IRQ_ENABLE)
         irq_enable <= write_data[2:0];
       cmd_clear_cfg <= byte0_write && write_addr == ADDR_COMMAND && write_data[0];
+      cmd_fail_empty_cfg <= byte0_write && write_addr == ADDR_COMMAND && write_data[1];
       cmd_irq_clear_cfg <= byte0_write && write_addr == ADDR_IRQ_STATUS;
       if (byte0_write && write_addr == ADDR_IRQ_STATUS)
         cmd_irq_mask_cfg <= write_data[2:0];
@@ -138,12 +146,24 @@ module rsd_regs #(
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
 
+  // fail log entries, zero at or above the count
+  assign entry_hit = s_axil_araddr[11:6] == ADDR_FAIL_ENTRY[9:4];
+  assign entry_index = s_axil_araddr[5:2];
+  assign entry_held = {1'b0, entry_index} < fail_count;
+  assign entry_value = fail_entry[entry_index];
+  assign entry_read = {entry_value[23:17], 3'd0, entry_value[16:11], entry_value[10:0], 5'd0};
+
   always_comb begin
     case (s_axil_araddr[11:2])
       ADDR_ID:                read_value = BLOCK_ID;
@@ -156,7 +176,8 @@ module rsd_regs #(
       ADDR_COL_UNCORRECTABLE: read_value = col_uncorrectable_count;
       ADDR_SYM_CORRECTED:     read_value = sym_corrected_count;
       ADDR_LAST_FAIL:         read_value = {20'd0, last_fail_cause, 1'b0, last_fail_tag};
-      default:                read_value = 32'd0;
+      ADDR_FAIL_STATUS:       read_value = {23'd0, fail_overflow, 3'd0, fail_count};
+      default:                read_value = (entry_hit && entry_held) ? entry_read : 32'd0;
     endcase
   end
 
diff --git a/rtl/rsd_solver.sv b/rtl/rsd_solver.sv
index 7971c9e..f82f122 100644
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
@@ -214,6 +216,7 @@ module rsd_solver
       seg_mask[next_seg] <= desc.mask;
       seg_lambda[next_seg] <= {desc.lambda4, desc.lambda3, desc.lambda2, desc.lambda1};
       seg_tag[next_seg] <= desc.tag;
+      seg_ctx[next_seg] <= desc.ctx;
     end
   end
 
@@ -409,6 +412,7 @@ module rsd_solver
       .out_seg           (lane_out_seg[i]),
       .out_column        (out_column[i]),
       .out_uncorrectable (out_uncorrectable[i]),
+      .out_logged        (out_logged[i]),
       .out_slot_value    (out_slot_value[i]),
       .out_rec_valid     (out_rec_valid[i]),
       .out_rec_page      (out_rec_page[i]),
