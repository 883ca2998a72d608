--- a/tests/back/tb_back.sv
+++ b/tests/back/tb_back.sv
@@ -700,7 +700,7 @@
       $display("ERROR %0d first offers of logged columns' records checked, want 24", first_offers_logged);
       errors++;
     end
-    check_register("ID", 12'h000, 32'h5253_4402);
+    check_register("ID", 12'h000, 32'h5253_4403);
 
     check_register("SEG_DONE", 12'h020, want_done);
     check_register("SEG_FAILED", 12'h024, want_failed);
--- a/tests/front/tb_fail_log.sv
+++ b/tests/front/tb_fail_log.sv
@@ -81,6 +81,7 @@
     logic [3:0]        head;
     logic [4:0]        count;
     logic [7:0]        dropped;
+    logic              drop;
     logic [15:0][23:0] entry;
 
     rsd_fail_log #(
@@ -98,6 +99,7 @@
       .head            (head),
       .count           (count),
       .dropped         (dropped),
+      .drop            (drop),
       .entry           (entry)
     );
 
@@ -108,6 +110,7 @@
     bit [7:0]  model_dropped = 8'd0;
     bit        level = 1'b0;
     bit [4:0]  amount = 5'd0;
+    bit        drop_next = 1'b0;
 
     always @(posedge clk) begin
       int room_before;
@@ -118,6 +121,7 @@
         model_dropped = 8'd0;
         level = 1'b0;
         amount = 5'd0;
+        drop_next = 1'b0;
       end else begin
         room_before = 16 - model.size();
         taken = arriving.size();
@@ -161,6 +165,10 @@
         end
         amount = (cmd_release_cfg != 5'd0 && !level) ? cmd_release_cfg : 5'd0;
         level = cmd_release_cfg != 5'd0;
+
+        // the drop flag is high in the cycle before the edge that counts the drop
+        drop_next = arriving.size() + model.size()
+                    > 16 + (int'(amount) < model.size() ? int'(amount) : model.size());
       end
     end
 
@@ -170,6 +178,8 @@
         if (count !== 5'(model.size()) || dropped !== model_dropped)
           fail($sformatf("LANES=%0d count %0d dropped %0d, expected %0d %0d", lanes, count, dropped,
                          model.size(), model_dropped));
+        if (drop !== drop_next)
+          fail($sformatf("LANES=%0d drop %b, expected %b", lanes, drop, drop_next));
         foreach (model[i]) begin
           if (entry[4'(head + 4'(i))] !== model[i])
             fail($sformatf("LANES=%0d entry %0d %h, expected %h", lanes, i, entry[4'(head + 4'(i))], model[i]));
--- a/tests/front/tb_regs.sv
+++ b/tests/front/tb_regs.sv
@@ -26,10 +26,10 @@
   logic        irq;
   logic        cmd_clear_cfg;
   logic        cmd_irq_clear_cfg;
-  logic [2:0]  cmd_irq_mask_cfg;
+  logic [3:0]  cmd_irq_mask_cfg;
   logic [4:0]  cmd_release_cfg;
   logic [4:0][31:0] counters;
-  logic [2:0]  irq_status;
+  logic [3:0]  irq_status;
   logic [6:0]  last_fail_tag;
   logic [3:0]  last_fail_cause;
   logic [3:0]  fail_head;
@@ -90,7 +90,7 @@
   endtask
 
   // register model
-  bit [2:0] irq_enable = 3'd0;
+  bit [3:0] irq_enable = 4'd0;
 
   // FAIL_ENTRY[i] is the entry i places after the head
   function automatic bit [31:0] read_model(bit [11:0] address);
@@ -99,7 +99,7 @@
     if (address[11:6] == 6'h05)
       return 5'(address[5:2]) < fail_count ? {entry[23:17], 3'd0, entry[16:11], entry[10:0], 5'd0} : 32'd0;
     case (address[11:2])
-      10'h000: return 32'h5253_4402;
+      10'h000: return 32'h5253_4403;
       10'h001: return 32'(LANES);
       10'h002: return 32'(irq_enable);
       10'h003: return 32'(irq_status);
@@ -140,7 +140,7 @@
   bit       clear_expected = 1'b0;
   bit [4:0] release_expected = 5'd0;
   bit       irq_clear_expected = 1'b0;
-  bit [2:0] mask_expected;
+  bit [3:0] mask_expected;
   bit       irq_expected = 1'b0;
   bit       after_reset = 1'b0;
   int       writes = 0;
@@ -148,6 +148,8 @@
   int       same_cycle = 0;
   int       entry_reads = 0;
   int       releases = 0;
+  int       drop_irqs = 0;
+  int       drop_masks = 0;
   int       first_cycle_transfers = 0;
   int       busy = 3;
 
@@ -175,7 +177,7 @@
       release_expected = 5'd0;
       irq_clear_expected = 1'b0;
       irq_expected = 1'b0;
-      irq_enable = 3'd0;
+      irq_enable = 4'd0;
       after_reset = 1'b1;
     end else begin
       // outputs after the last edge
@@ -207,7 +209,7 @@
       if ($urandom_range(1, 0) == 0) begin
         for (int i = 0; i < 5; i++)
           counters[i] = $urandom;
-        irq_status = 3'($urandom);
+        irq_status = 4'($urandom);
         last_fail_tag = 7'($urandom);
         last_fail_cause = 4'($urandom);
         fail_head = 4'($urandom);
@@ -224,7 +226,7 @@
         write_value = $urandom;
         write_strobe = 4'($urandom);
         if ($urandom_range(2, 0) != 0)
-          write_value[2:0] = 3'($urandom_range(7, 1));
+          write_value[3:0] = 4'($urandom_range(15, 1));
         if ($urandom_range(3, 0) == 0)
           write_address = 12'h104 | 12'($urandom_range(3, 0));
         if ($urandom_range(2, 0) != 0)
@@ -257,6 +259,8 @@
       after_reset = 1'b0;
 
       irq_expected = (irq_status & irq_enable) != 0;
+      if ((irq_status & irq_enable) == 4'b1000)
+        drop_irqs++;
 
       if (ar_fire) begin
         r_value = read_model(s_axil_araddr);
@@ -277,10 +281,12 @@
         if (ar_fire && write_address[11:2] == s_axil_araddr[11:2])
           same_cycle++;
         if (write_strobe[0] && write_address[11:2] == 10'h002)
-          irq_enable = write_value[2:0];
+          irq_enable = write_value[3:0];
         if (write_strobe[0] && write_address[11:2] == 10'h003) begin
           irq_clear_expected = 1'b1;
-          mask_expected = write_value[2:0];
+          mask_expected = write_value[3:0];
+          if (write_value[3])
+            drop_masks++;
         end
         if (write_strobe[0] && write_address[11:2] == 10'h004 && write_value[0])
           clear_expected = 1'b1;
@@ -314,7 +320,7 @@
     s_axil_wstrb = '0;
     s_axil_araddr = '0;
     counters = '0;
-    irq_status = 3'd0;
+    irq_status = 4'd0;
     last_fail_tag = 7'd0;
     last_fail_cause = 4'd0;
     fail_head = 4'd0;
@@ -348,10 +354,14 @@
       fail("no read ever met a write to the same register");
     if (entry_reads == 0 || releases == 0)
       fail("no read of a held fail log entry or no release");
+    if (drop_irqs == 0 || drop_masks == 0)
+      fail("the drop cause never raised the interrupt alone or was never cleared");
     if (first_cycle_transfers != 21)
       fail($sformatf("%0d of 21 resets followed by a transfer in the first cycle", first_cycle_transfers));
     $display("%0d writes, %0d reads, %0d reads meeting a write to the same register", writes, reads, same_cycle);
     $display("%0d reads of held fail log entries, %0d releases", entry_reads, releases);
+    $display("%0d cycles with the drop cause alone behind the interrupt, %0d clears of the drop cause",
+             drop_irqs, drop_masks);
     if (errors == 0)
       $display("PASS tb_regs");
     else
--- a/tests/front/tb_status.sv
+++ b/tests/front/tb_status.sv
@@ -32,9 +32,10 @@
   logic [2:0] ev_col_corrected;
   logic [2:0] ev_col_uncorrectable;
   logic [2:0][1:0] ev_sym_corrected;
+  logic       ev_col_dropped;
   logic       cmd_clear_cfg = 1'b0;
   logic       cmd_irq_clear_cfg = 1'b0;
-  logic [2:0] cmd_irq_mask_cfg = 3'd0;
+  logic [3:0] cmd_irq_mask_cfg = 4'd0;
   int         density = 2;
   bit         commands_on = 1'b1;
   int         errors = 0;
@@ -42,6 +43,9 @@
   int         irq_clears = 0;
   int         clear_collisions = 0;
   int         irq_collisions = 0;
+  int         drop_clears = 0;
+  int         drop_collisions = 0;
+  int         drop_resets = 0;
 
   task automatic fail(string message);
     errors++;
@@ -54,6 +58,7 @@
     ev_seg_failed <= $urandom_range(density, 0) == 0;
     ev_fail_cause <= 8'($urandom_range(9, 1));
     ev_fail_tag <= 7'($urandom);
+    ev_col_dropped <= $urandom_range(2 * density, 0) == 0;
     for (int lane = 0; lane < 3; lane++) begin
       ev_col_corrected[lane] <= $urandom_range(density, 0) == 0;
       ev_col_uncorrectable[lane] <= $urandom_range(density, 0) == 0;
@@ -74,7 +79,7 @@
         cmd_clear_cfg <= 1'b1;
       end else begin
         cmd_irq_clear_cfg <= 1'b1;
-        cmd_irq_mask_cfg <= 3'($urandom);
+        cmd_irq_mask_cfg <= 4'($urandom);
       end
     end
   end
@@ -85,7 +90,7 @@
     logic [31:0] col_corrected_count;
     logic [31:0] col_uncorrectable_count;
     logic [31:0] sym_corrected_count;
-    logic [2:0]  irq_status;
+    logic [3:0]  irq_status;
     logic [6:0]  last_fail_tag;
     logic [3:0]  last_fail_cause;
 
@@ -101,6 +106,7 @@
       .ev_col_corrected        (ev_col_corrected[lanes-1:0]),
       .ev_col_uncorrectable    (ev_col_uncorrectable[lanes-1:0]),
       .ev_sym_corrected        (ev_sym_corrected[lanes-1:0]),
+      .ev_col_dropped          (ev_col_dropped),
       .cmd_clear_cfg           (cmd_clear_cfg),
       .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
       .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
@@ -127,6 +133,12 @@
     bit clear_before = 1'b0;
     bit irq_clear_before = 1'b0;
 
+    // The drop cause arrives registered and is applied on its own edge, together with the interrupt
+    // clear whose command rose on the edge before, so it is modelled as the design shows it.
+    bit       drop_cause = 1'b0;
+    bit       drop_clear = 1'b0;
+    bit [3:0] drop_mask = 4'd0;
+
     always @(posedge clk) begin
       bit [31:0] add [5];
       bit clear;
@@ -152,6 +164,20 @@
       causes = {ev_seg_failed, add[3] != 0, ev_seg_done};
 
       if (rst) begin
+        if (lanes == 2 && drop_cause)
+          drop_resets++;
+        drop_cause = 1'b0;
+      end else begin
+        if (lanes == 2 && drop_clear && drop_mask[3] && drop_cause && !ev_col_dropped)
+          drop_clears++;
+        if (lanes == 2 && drop_clear && drop_mask[3] && ev_col_dropped)
+          drop_collisions++;
+        drop_cause = ((drop_clear && drop_mask[3]) ? 1'b0 : drop_cause) | ev_col_dropped;
+      end
+      drop_clear = irq_clear && !rst;
+      drop_mask = cmd_irq_mask_cfg;
+
+      if (rst) begin
         for (int i = 0; i < 5; i++)
           model.count[i] = 0;
         model.irq = 0;
@@ -160,7 +186,7 @@
       end else begin
         if (lanes == 2 && clear && add[0] + add[1] + add[2] + add[3] + add[4] != 0)
           clear_collisions++;
-        if (lanes == 2 && irq_clear && (causes & cmd_irq_mask_cfg) != 0)
+        if (lanes == 2 && irq_clear && (causes & cmd_irq_mask_cfg[2:0]) != 0)
           irq_collisions++;
         if (lanes == 2 && clear)
           clears++;
@@ -168,7 +194,7 @@
           irq_clears++;
         for (int i = 0; i < 5; i++)
           model.count[i] = (clear ? 32'd0 : model.count[i]) + add[i];
-        model.irq = (irq_clear ? model.irq & ~cmd_irq_mask_cfg : model.irq) | causes;
+        model.irq = (irq_clear ? model.irq & ~cmd_irq_mask_cfg[2:0] : model.irq) | causes;
         if (ev_seg_failed) begin
           model.tag = ev_fail_tag;
           model.cause = ev_fail_cause[3:0];
@@ -188,8 +214,8 @@
                          seg_done_count, seg_failed_count, col_corrected_count, col_uncorrectable_count,
                          sym_corrected_count, shown.count[0], shown.count[1], shown.count[2],
                          shown.count[3], shown.count[4]));
-        if (irq_status !== shown.irq)
-          fail($sformatf("LANES=%0d irq_status %b, expected %b", lanes, irq_status, shown.irq));
+        if (irq_status !== {drop_cause, shown.irq})
+          fail($sformatf("LANES=%0d irq_status %b, expected %b", lanes, irq_status, {drop_cause, shown.irq}));
         if (last_fail_tag !== shown.tag || last_fail_cause !== shown.cause)
           fail($sformatf("LANES=%0d last fail %0d/%0d, expected %0d/%0d", lanes, last_fail_tag,
                          last_fail_cause, shown.tag, shown.cause));
@@ -217,10 +243,24 @@
     density = 1;
     repeat (20000) @(negedge clk);
 
+    // short resets, often with the drop cause set
+    density = 3;
+    for (int k = 0; k < 40; k++) begin
+      repeat ($urandom_range(30, 5)) @(negedge clk);
+      rst = 1'b1;
+      repeat ($urandom_range(4, 2)) @(negedge clk);
+      rst = 1'b0;
+    end
+    repeat (100) @(negedge clk);
+
     if (clear_collisions == 0 || irq_collisions == 0)
       fail("no clear ever met an event");
+    if (drop_clears == 0 || drop_collisions == 0 || drop_resets == 0)
+      fail("the drop cause was never cleared, met by a clear or reset while set");
     $display("%0d clears (%0d with events in the same cycle), %0d interrupt clears (%0d against the same cause)",
              clears, clear_collisions, irq_clears, irq_collisions);
+    $display("drop cause: %0d clears, %0d clears meeting a drop, %0d resets while set",
+             drop_clears, drop_collisions, drop_resets);
     if (errors == 0)
       $display("PASS tb_status");
     else
