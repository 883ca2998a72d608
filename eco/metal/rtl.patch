--- a/rtl/rsd_fail_log.sv
+++ b/rtl/rsd_fail_log.sv
@@ -20,6 +20,7 @@
   output logic [3:0]             head,
   output logic [4:0]             count,
   output logic [7:0]             dropped,
+  output logic                   drop,
   output logic [15:0][23:0]      entry
 );
 
@@ -111,6 +112,9 @@
     end
   end
 
+  // columns dropped on this edge, for the interrupt
+  assign drop = taken != accepted;
+
   // head, tail, count and dropped columns
   // The dropped count adds a late value of at most LANES, so the sums are formed ahead and selected.
   logic [LANES:0][7:0] dropped_plus;
--- a/rtl/rsd_regs.sv
+++ b/rtl/rsd_regs.sv
@@ -31,14 +31,14 @@
   output logic        irq,
   output logic        cmd_clear_cfg,
   output logic        cmd_irq_clear_cfg,
-  output logic [2:0]  cmd_irq_mask_cfg,
+  output logic [3:0]  cmd_irq_mask_cfg,
   output logic [4:0]  cmd_release_cfg,
   input  logic [31:0] seg_done_count,
   input  logic [31:0] seg_failed_count,
   input  logic [31:0] col_corrected_count,
   input  logic [31:0] col_uncorrectable_count,
   input  logic [31:0] sym_corrected_count,
-  input  logic [2:0]  irq_status,
+  input  logic [3:0]  irq_status,
   input  logic [6:0]  last_fail_tag,
   input  logic [3:0]  last_fail_cause,
   input  logic [3:0]  fail_head,
@@ -63,7 +63,7 @@
   localparam logic [9:0] ADDR_FAIL_RELEASE = 10'h041;
   localparam logic [9:0] ADDR_FAIL_ENTRY = 10'h050;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5253_4402;
+  localparam logic [31:0] BLOCK_ID = 32'h5253_4403;
 
   // write channels
   logic        aw_held;
@@ -121,25 +121,25 @@
   end
 
   // register writes and commands
-  logic [2:0] irq_enable;
+  logic [3:0] irq_enable;
   logic       byte0_write;
 
   assign byte0_write = write_fire & write_strb;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
       cmd_clear_cfg <= 1'b0;
       cmd_irq_clear_cfg <= 1'b0;
-      cmd_irq_mask_cfg <= 3'd0;
+      cmd_irq_mask_cfg <= 4'd0;
       cmd_release_cfg <= 5'd0;
     end else begin
       if (byte0_write && write_addr == ADDR_IRQ_ENABLE)
-        irq_enable <= write_data[2:0];
+        irq_enable <= write_data[3:0];
       cmd_clear_cfg <= byte0_write && write_addr == ADDR_COMMAND && write_data[0];
       cmd_irq_clear_cfg <= byte0_write && write_addr == ADDR_IRQ_STATUS;
       if (byte0_write && write_addr == ADDR_IRQ_STATUS)
-        cmd_irq_mask_cfg <= write_data[2:0];
+        cmd_irq_mask_cfg <= write_data[3:0];
       cmd_release_cfg <= (byte0_write && write_addr == ADDR_FAIL_RELEASE) ? write_data[4:0] : 5'd0;
     end
   end
--- a/rtl/rsd_status.sv
+++ b/rtl/rsd_status.sv
@@ -17,15 +17,16 @@
   input  logic [LANES-1:0]      ev_col_corrected,
   input  logic [LANES-1:0]      ev_col_uncorrectable,
   input  logic [LANES-1:0][1:0] ev_sym_corrected,
+  input  logic                  ev_col_dropped,
   input  logic                  cmd_clear_cfg,
   input  logic                  cmd_irq_clear_cfg,
-  input  logic [2:0]            cmd_irq_mask_cfg,
+  input  logic [3:0]            cmd_irq_mask_cfg,
   output logic [31:0]           seg_done_count,
   output logic [31:0]           seg_failed_count,
   output logic [31:0]           col_corrected_count,
   output logic [31:0]           col_uncorrectable_count,
   output logic [31:0]           sym_corrected_count,
-  output logic [2:0]            irq_status,
+  output logic [3:0]            irq_status,
   output logic [6:0]            last_fail_tag,
   output logic [3:0]            last_fail_cause
 );
@@ -35,7 +36,7 @@
   logic       irq_clear_level;
   logic       clear_pulse;
   logic       irq_clear_pulse;
-  logic [2:0] irq_clear_mask;
+  logic [3:0] irq_clear_mask;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -137,13 +138,15 @@
   end
 
   // interrupt causes; a new event wins over a clear in the same cycle
-  logic [2:0] irq_events;
+  // The fail log decides a drop from its own registered flags on the edge that counts it, so the
+  // drop is already registered once and is applied here without a further stage.
+  logic [3:0] irq_events;
 
-  assign irq_events = {seg_failed, col_uncorrectable != 2'd0, seg_done};
+  assign irq_events = {ev_col_dropped, seg_failed, col_uncorrectable != 2'd0, seg_done};
 
   always_ff @(posedge clk) begin
     if (rst)
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
     else if (irq_clear_pulse)
       irq_status <= (irq_status & ~irq_clear_mask) | irq_events;
     else
--- a/rtl/rsd.sv
+++ b/rtl/rsd.sv
@@ -326,19 +326,20 @@
   // status and control
   logic        cmd_clear_cfg;
   logic        cmd_irq_clear_cfg;
-  logic [2:0]  cmd_irq_mask_cfg;
+  logic [3:0]  cmd_irq_mask_cfg;
   logic [4:0]  cmd_release_cfg;
   logic [31:0] seg_done_count;
   logic [31:0] seg_failed_count;
   logic [31:0] col_corrected_count;
   logic [31:0] col_uncorrectable_count;
   logic [31:0] sym_corrected_count;
-  logic [2:0]  irq_status;
+  logic [3:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
   logic [3:0]  fail_head;
   logic [4:0]  fail_count;
   logic [7:0]  fail_dropped;
+  logic        fail_drop;
   logic [15:0][23:0] fail_entry;
 
   rsd_status #(
@@ -353,6 +354,7 @@
     .ev_col_corrected        (ev_col_corrected),
     .ev_col_uncorrectable    (ev_col_uncorrectable),
     .ev_sym_corrected        (ev_sym_corrected),
+    .ev_col_dropped          (fail_drop),
     .cmd_clear_cfg           (cmd_clear_cfg),
     .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
     .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
@@ -381,6 +383,7 @@
     .head            (fail_head),
     .count           (fail_count),
     .dropped         (fail_dropped),
+    .drop            (fail_drop),
     .entry           (fail_entry)
   );
 
