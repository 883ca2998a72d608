diff -ruN a/tb/rsd_tb.sv b/tb/rsd_tb.sv
--- a/tb/rsd_tb.sv
+++ b/tb/rsd_tb.sv
@@ -40,7 +40,7 @@
   localparam logic [11:0] REG_FAIL_STATUS = 12'h100;
   localparam logic [11:0] REG_FAIL_RELEASE = 12'h104;
   localparam logic [11:0] REG_FAIL_ENTRY = 12'h140;
-  localparam logic [31:0] ID_VALUE = 32'h5253_4402;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4403;
   localparam int LOG_ENTRIES = 16;
 
   // counter slots of the expected state: SEG_DONE, SEG_FAILED, COL_CORRECTED, COL_UNCORRECTABLE,
@@ -225,8 +225,8 @@
   int counter_base = 0;
   logic [31:0] counter_offset [COUNTERS];
   int status_base = 0;
-  logic [2:0] status_offset = '0;
-  logic [2:0] irq_enable_shadow = '0;
+  logic [3:0] status_offset = '0;
+  logic [3:0] irq_enable_shadow = '0;
   longint irq_enable_cycle = 0;
 
   // stream control, written by the test sequence only
@@ -270,14 +270,19 @@
   logic [31:0] log_held [$];
   logic [7:0] log_dropped = '0;
   int log_added = 0;
+  int seg_drops [MAX_SEGMENTS];
 
   function automatic void log_add_segments(int segments);
-    for (int s = log_added; s < segments; s++)
+    for (int s = log_added; s < segments; s++) begin
+      seg_drops[s] = 0;
       for (int j = seg_log_start[s]; j < seg_log_start[s + 1]; j++)
-        if (log_held.size() < LOG_ENTRIES)
+        if (log_held.size() < LOG_ENTRIES) begin
           log_held.push_back(log_mem[1 + j]);
-        else
+        end else begin
           log_dropped = log_dropped + 8'd1;
+          seg_drops[s] = seg_drops[s] + 1;
+        end
+    end
     if (segments > log_added)
       log_added = segments;
   endfunction
@@ -295,11 +300,13 @@
     return index < log_held.size() ? log_held[index] : 32'h0;
   endfunction
 
-  function automatic logic [2:0] expected_status();
-    logic [2:0] value;
+  // Bits 2:0 come from the case's segment table, bit 3 (a column dropped by the fail log) from the bench's own log.
+  function automatic logic [3:0] expected_status();
+    logic [3:0] value;
+    log_add_segments(segments_sent);
     value = status_offset;
     for (int s = status_base; s < segments_sent; s++)
-      value = value | 3'(seg_field(s, F_STATUS));
+      value = value | {seg_drops[s] != 0, 3'(seg_field(s, F_STATUS))};
     return value;
   endfunction
 
@@ -489,7 +496,7 @@
   longint status_read_at = 0;
   bit status_check_due = 1'b0;
   longint status_check_at = 0;
-  logic [2:0] status_check_value = '0;
+  logic [3:0] status_check_value = '0;
 
   always @(posedge cfg_clk) begin
     cfg_in_reset = !cfg_sync2;
@@ -534,7 +541,7 @@
         fail("rvalid with no read open");
 
       // irq stays low while no cause is enabled, and in a long core reset
-      if (irq === 1'b1 && irq_enable_shadow == 3'b0 && now_cycle() > irq_enable_cycle + 10)
+      if (irq === 1'b1 && irq_enable_shadow == 4'b0 && now_cycle() > irq_enable_cycle + 10)
         fail("irq high with every cause disabled");
       if (irq === 1'b1 && core_reset_cycles >= 6)
         fail("irq high during a core reset");
@@ -556,13 +563,13 @@
       end
       if (s_axil_rvalid === 1'b1 && s_axil_rready && status_read_open) begin
         status_read_open = 1'b0;
-        if (!(|(s_axil_rdata[2:0] & irq_enable_shadow)) && irq_disturbed < status_read_at - 10
+        if (!(|(s_axil_rdata[3:0] & irq_enable_shadow)) && irq_disturbed < status_read_at - 10
             && irq_after[(status_read_at - 2) % IRQ_HISTORY] !== 1'b0)
-          fail($sformatf("irq high 2 cycles before IRQ_STATUS read %b with enable %b", s_axil_rdata[2:0],
+          fail($sformatf("irq high 2 cycles before IRQ_STATUS read %b with enable %b", s_axil_rdata[3:0],
                          irq_enable_shadow));
         status_check_due = 1'b1;
         status_check_at = status_read_at;
-        status_check_value = s_axil_rdata[2:0];
+        status_check_value = s_axil_rdata[3:0];
       end
 
       // channel bookkeeping
@@ -635,7 +642,7 @@
         write_handshake = 1'b1;
         write_cycle = now_cycle();
         if ((address & 12'hFFC) == REG_IRQ_ENABLE && strobe[0]) begin
-          irq_enable_shadow = data[2:0];
+          irq_enable_shadow = data[3:0];
           irq_enable_cycle = now_cycle();
         end
         if (((address & 12'hFFC) == REG_IRQ_ENABLE || (address & 12'hFFC) == REG_IRQ_STATUS) && strobe[0])
@@ -695,8 +702,8 @@
       fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
   endtask
 
-  task automatic write_enable(input logic [2:0] value);
-    axil_write(REG_IRQ_ENABLE, {29'b0, value}, 4'b0001);
+  task automatic write_enable(input logic [3:0] value);
+    axil_write(REG_IRQ_ENABLE, {28'b0, value}, 4'b0001);
   endtask
 
   // ---------------------------------------------------------------------------------------------------------------
@@ -763,7 +770,7 @@
   task automatic check_registers(input string where);
     for (int slot = 0; slot < COUNTERS; slot++)
       expect_read(counter_address(slot), expected_counter(slot), where);
-    expect_read(REG_IRQ_STATUS, {29'b0, expected_status()}, where);
+    expect_read(REG_IRQ_STATUS, {28'b0, expected_status()}, where);
     check_log(where);
     cfg_cycles(3);
     if (irq !== |(expected_status() & irq_enable_shadow))
@@ -841,7 +848,7 @@
     cfg_rst_n = 1'b0;
     cfg_cycles(low_cycles);
     cfg_rst_n = 1'b1;
-    irq_enable_shadow = 3'b000;
+    irq_enable_shadow = 4'b0000;
     cfg_cycles(2);
   endtask
 
@@ -895,24 +902,24 @@
   endtask
 
   task automatic run_workload();
-    write_enable(3'b111);
+    write_enable(4'hF);
     run_stream("segment_cycles", 0);
   endtask
 
   task automatic run_records();
-    write_enable(3'b010);
+    write_enable(4'b0010);
     run_stream("records_segment_cycles", 4096);
   endtask
 
   task automatic run_backpressure();
-    write_enable(3'b001);
+    write_enable(4'b0001);
     page_ready_percent = 15;
     rec_ready_percent = 30;
     run_stream("backpressure_segment_cycles", -4096);
   endtask
 
   task automatic run_decode();
-    write_enable(3'b110);
+    write_enable(4'b0110);
     send_through(seg_count / 2);
     settle("decode, first half");
     valid_percent = 90;
@@ -921,7 +928,7 @@
   endtask
 
   task automatic run_range();
-    write_enable(3'b111);
+    write_enable(4'hF);
     for (int s = 0; s < seg_count; s++) begin
       send_through(s);
       settle($sformatf("range, segment %0d, n = %0d", s, seg_field(s, F_N)));
@@ -934,7 +941,7 @@
     logic [31:0] values [COUNTERS];
     logic [31:0] value;
     int polls;
-    write_enable(3'b010);
+    write_enable(4'b0010);
 
     // uncorrectable columns back to back, in every lane
     send_through(0);
@@ -955,12 +962,14 @@
     rebase_counters(values);
     settle("events, clear between events");
 
-    // status clear between two blocks of events
+    // status clear between two blocks of events. Bit 3 is not in the clear and stays set, because the log has
+    // dropped columns since segment 0.
     send_through(2);
     wait_record(seg_rec_start[2] + seg_field(2, F_RECORDS) / 2);
     axil_write(REG_IRQ_STATUS, 32'h7, 4'h1);
     cfg_cycles(4);
-    expect_read(REG_IRQ_STATUS, 32'h0, "events, status read after a clear between events");
+    expect_read(REG_IRQ_STATUS, {28'b0, expected_status() & 4'h8},
+                "events, status read after a clear between events");
     cfg_cycles(2);
     if (irq !== 1'b0)
       fail("irq still high after the status clear");
@@ -974,7 +983,7 @@
     if (value[1] !== 1'b1)
       fail("events: the second block of events did not set the uncorrectable cause");
     wait (segments_sent == 3);
-    status_offset = 3'b011;
+    status_offset = (expected_status() & 4'h8) | 4'h3;
     status_base = 3;
     settle("events, status clear between events");
 
@@ -986,7 +995,7 @@
     wait_record(seg_rec_start[4] + 100);
     axil_write(REG_IRQ_STATUS, 32'h2, 4'h1);
     wait (segments_sent == 5);
-    status_offset = 3'b011;
+    status_offset = (expected_status() & 4'h8) | 4'h3;
     status_base = 5;
     settle("events, status clear meeting events");
 
@@ -1051,7 +1060,7 @@
 
   // errors: each failed segment (odd index) and the good one after it go back to back, then registers are checked
   task automatic run_errors();
-    write_enable(3'b100);
+    write_enable(4'b0100);
     for (int s = 0; s < seg_count; s++) begin
       send_through(s);
       if (s % 2 == 0 || s == seg_count - 1)
@@ -1070,12 +1079,12 @@
     logic [31:0] counts_before [COUNTERS];
     logic [31:0] counts_after [COUNTERS];
     logic [31:0] value;
-    logic [2:0] status_before;
+    logic [3:0] status_before;
     bit cleared;
     bit kept;
     longint start;
     int latency;
-    write_enable(3'b111);
+    write_enable(4'hF);
 
     // core reset in mid-traffic, with reads while it lasts
     send_through(1);
@@ -1088,7 +1097,7 @@
         expect_read(REG_SEG_DONE, 32'h0, "resets, counter read during a core reset");
         expect_read(REG_COL_UNCORRECTABLE, 32'h0, "resets, counter read during a core reset");
         expect_read(REG_FAIL_STATUS, 32'h0, "resets, FAIL_STATUS read during a core reset");
-        expect_read(REG_IRQ_ENABLE, 32'h7, "resets, IRQ_ENABLE kept through a core reset");
+        expect_read(REG_IRQ_ENABLE, 32'hF, "resets, IRQ_ENABLE kept through a core reset");
       end
     join
     // access in the first configuration cycle after the core domain leaves reset
@@ -1115,7 +1124,7 @@
       fail("write completed across a configuration reset");
     expect_read(REG_IRQ_ENABLE, 32'h0, "resets, IRQ_ENABLE read right after a configuration reset");
     settle("resets, after a configuration reset in mid-traffic");
-    write_enable(3'b111);
+    write_enable(4'hF);
 
     // shortest core reset, alone, in mid-traffic
     send_through(6);
@@ -1131,7 +1140,7 @@
     cfg_reset(4);
     expect_read(REG_IRQ_ENABLE, 32'h0, "resets, read right after the shortest configuration reset");
     settle("resets, after the shortest configuration reset");
-    write_enable(3'b011);
+    write_enable(4'b0011);
 
     // both at their shortest, together
     send_through(9);
@@ -1144,7 +1153,7 @@
     expect_read(REG_SEG_DONE, 32'h0, "resets, read right after both resets");
     settle("resets, after both resets");
     expect_first_accept = 1'b0;
-    write_enable(3'b111);
+    write_enable(4'hF);
 
     // both, overlapping: configuration first, core released first
     send_through(11);
@@ -1159,7 +1168,7 @@
     join
     settle("resets, after overlapping resets");
     expect_first_accept = 1'b0;
-    write_enable(3'b111);
+    write_enable(4'hF);
 
     // A reset falling in each cycle from eight before a command's handshake to five after it: the command acts once
     // or not at all. The handshake comes a fixed time after the write starts, measured first.
@@ -1173,7 +1182,7 @@
         segment = 13 + 14 * variant + delay + 8;
         read_counters(counts_before);
         axil_read(REG_IRQ_STATUS, value);
-        status_before = value[2:0];
+        status_before = value[3:0];
         cfg_cycles(1);
         fork
           begin
@@ -1197,7 +1206,7 @@
           end
         join
         if (variant != 1)
-          irq_enable_shadow = 3'b000;
+          irq_enable_shadow = 4'b0000;
         cfg_cycles(4);
         wait_core_out_of_reset();
         read_counters(counts_after);
@@ -1220,18 +1229,18 @@
             fail($sformatf("resets: counters half cleared by a command cut by a reset %0d cycles in", delay));
           rebase_counters(counts_after);
         end else begin
-          if (value[2:0] !== 3'b0 && value[2:0] !== status_before)
-            fail($sformatf("resets: IRQ_STATUS %b after a clear cut by a reset, before %b", value[2:0], status_before));
-          status_offset = value[2:0];
+          if (value !== {28'b0, status_before & 4'h8} && value !== {28'b0, status_before})
+            fail($sformatf("resets: IRQ_STATUS %b after a clear cut by a reset, before %b", value[3:0], status_before));
+          status_offset = value[3:0];
           status_base = segments_sent;
         end
         if (variant == 1)
           $display("resets: core reset %0d cycles from a COMMAND handshake", delay);
-        else if (counts_after[0] === counts_before[0] && (variant == 0 || value[2:0] === status_before))
+        else if (counts_after[0] === counts_before[0] && (variant == 0 || value[3:0] === status_before))
           $display("resets: configuration reset %0d cycles from the handshake, the command was dropped", delay);
         else
           $display("resets: configuration reset %0d cycles from the handshake, the command acted", delay);
-        write_enable(3'b111);
+        write_enable(4'hF);
         send_through(segment);
         settle($sformatf("resets, command cut by a reset, variant %0d, delay %0d", variant, delay));
       end
@@ -1297,7 +1306,7 @@
     axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
     expect_read(REG_IRQ_ENABLE, 32'h0, "axil, IRQ_ENABLE with upper strobes");
     axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
-    expect_read(REG_IRQ_ENABLE, 32'h7, "axil, IRQ_ENABLE with strobe 0");
+    expect_read(REG_IRQ_ENABLE, 32'hF, "axil, IRQ_ENABLE with strobe 0");
     axil_write(12'h00B, 32'h0000_0005, 4'h1);
     expect_read(REG_IRQ_ENABLE, 32'h5, "axil, IRQ_ENABLE written at 0x00B");
 
@@ -1312,7 +1321,7 @@
       w_delay = 0;
       expect_read(REG_IRQ_ENABLE, 32'(order), "axil, write with AW and W apart");
     end
-    write_enable(3'b000);
+    write_enable(4'b0000);
 
     // status and counters from one segment, with no cause enabled; it is not done while its records wait
     rec_ready_percent = 0;
@@ -1326,11 +1335,11 @@
     settle("axil, one segment");
     if (irq !== 1'b0)
       fail("irq high with no cause enabled");
-    write_enable(3'b100);
+    write_enable(4'b0100);
     cfg_cycles(3);
     if (irq !== 1'b0)
       fail("irq high for a cause that is not set");
-    write_enable(3'b010);
+    write_enable(4'b0010);
     cfg_cycles(3);
     if (irq !== 1'b1)
       fail("irq low with an enabled cause set");
@@ -1349,7 +1358,7 @@
     if (irq !== 1'b0)
       fail("irq high 6 cycles after its cause was cleared");
     expect_read(REG_IRQ_STATUS, 32'h0, "axil, IRQ_STATUS bit 1 cleared");
-    status_offset = 3'b0;
+    status_offset = 4'b0;
     status_base = segments_sent;
 
     // COMMAND acts on bit 0 of byte 0 only
@@ -1366,13 +1375,13 @@
     expect_read(REG_COMMAND, 32'h0, "axil, COMMAND reads zero after a write");
 
     // a read and a write of one register at once
-    write_enable(3'b001);
+    write_enable(4'b0001);
     for (int trial = 0; trial < 4; trial++) begin
-      old_value = {29'b0, irq_enable_shadow};
+      old_value = {28'b0, irq_enable_shadow};
       fork
         begin
           cfg_cycles(trial == 3 ? 2 : 1);
-          axil_write(REG_IRQ_ENABLE, {29'b0, 3'(trial + 2)}, 4'h1);
+          axil_write(REG_IRQ_ENABLE, {28'b0, 4'(trial + 6)}, 4'h1);
           write_at = write_cycle;
         end
         begin
@@ -1382,11 +1391,11 @@
         end
       join
       $display("axil: IRQ_ENABLE read taken at cycle %0d returned %h, write of %h taken at cycle %0d", read_at, value,
-               trial + 2, write_at);
+               trial + 6, write_at);
       if (read_at <= write_at && value !== old_value)
         fail($sformatf("axil: read at cycle %0d returned %h, a write at cycle %0d changed it from %h", read_at, value,
                        write_at, old_value));
-      if (read_at > write_at + 2 && value !== {29'b0, 3'(trial + 2)})
+      if (read_at > write_at + 2 && value !== {28'b0, 4'(trial + 6)})
         fail($sformatf("axil: read at cycle %0d returned %h after a write at cycle %0d", read_at, value, write_at));
     end
 
@@ -1397,7 +1406,7 @@
         axil_write(REG_IRQ_ENABLE, random32(), 4'(random_below(16)));
       end else begin
         axil_read(REG_IRQ_ENABLE, value);
-        if (value !== {29'b0, irq_enable_shadow})
+        if (value !== {28'b0, irq_enable_shadow})
           fail($sformatf("axil: IRQ_ENABLE read %h, expected %h", value, irq_enable_shadow));
       end
     end
@@ -1712,6 +1721,7 @@
     log_held.delete();
     for (int i = 0; i < int'(status[4:0]); i++)
       log_held.push_back(entries[i]);
+    seg_drops[segment] = int'(status[15:8] - log_dropped);
     log_dropped = status[15:8];
     log_added = segment + 1;
     settle($sformatf("faillog, release meeting the columns of segment %0d", segment));
@@ -1752,7 +1762,7 @@
           cfg_rst_n = 1'b1;
         end
       join
-      irq_enable_shadow = 3'b000;
+      irq_enable_shadow = 4'b0000;
       cfg_cycles(4);
       axil_read(REG_FAIL_STATUS, status);
       axil_read(REG_FAIL_ENTRY, value);
@@ -1766,14 +1776,14 @@
         $display("faillog: configuration reset %0d cycles from a release's handshake, the release acted", delay);
       end
     end
-    write_enable(3'b111);
+    write_enable(4'hF);
     check_registers("faillog, releases cut by a configuration reset");
   endtask
 
   // faillog: segments 0 to 35 of tests/cases/eco/faillog
   task automatic run_faillog();
     logic [31:0] value;
-    write_enable(3'b111);
+    write_enable(4'hF);
     expect_read(REG_ID, ID_VALUE, "faillog, ID");
     axil_read(REG_PARAM, value);
     lane_count = value[1:0] == 2'd0 ? 1 : int'(value[1:0]);
@@ -1864,7 +1874,7 @@
     settle("faillog, log full before a configuration reset");
     cfg_reset(4);
     expect_read(REG_FAIL_STATUS, log_status(), "faillog, FAIL_STATUS read right after a configuration reset");
-    write_enable(3'b111);
+    write_enable(4'hF);
     check_registers("faillog, after a configuration reset");
     release_cut_by_reset();
 
@@ -1876,7 +1886,7 @@
     axil_read(REG_FAIL_STATUS, value);
     if (value[4:0] == 5'd0 || int'(value[4:0]) > LOG_ENTRIES)
       fail($sformatf("faillog: FAIL_STATUS %h right after a configuration reset in traffic", value));
-    write_enable(3'b111);
+    write_enable(4'hF);
     settle("faillog, after a configuration reset in traffic");
 
     // core reset alone, idle, with the log full: it reads zero in the reset, and the log and dropped count are empty
@@ -1907,12 +1917,479 @@
     expect_first_accept = 1'b0;
   endtask
 
+  // ---------------------------------------------------------------------------------------------------------------
+  // Dropped-column interrupt, IRQ_STATUS bit 3
+
+  // irq as sampled on every configuration edge
+  bit irq_watch = 1'b0;
+  longint irq_low_at [$];
+
+  always @(posedge cfg_clk)
+    if (irq_watch && irq !== 1'b1)
+      irq_low_at.push_back(now_cycle());
+
+  // Wait for the segments sent to be counted. A segment whose last record comes before its last column is done
+  // only once that column is decoded, well after its outputs are complete.
+  task automatic wait_counted(input string where);
+    logic [31:0] done_count;
+    logic [31:0] fail_count;
+    longint start;
+    settle_outputs();
+    start = now_cycle();
+    forever begin
+      axil_read(REG_SEG_DONE, done_count);
+      axil_read(REG_SEG_FAILED, fail_count);
+      if (done_count + fail_count == expected_counter(0) + expected_counter(1))
+        break;
+      if (now_cycle() - start > 150000) begin
+        fail($sformatf("%s: %0d segments counted, %0d expected", where, done_count + fail_count,
+                       expected_counter(0) + expected_counter(1)));
+        break;
+      end
+      cfg_cycles(8);
+    end
+  endtask
+
+  // Send a segment of the fail-log case again, from idle. Each of its segments opens its own stripe context, so a
+  // segment decodes the same every time it is sent. The expectations so far become the offsets.
+  task automatic resend(input int segment);
+    logic [31:0] values [COUNTERS];
+    wait_counted($sformatf("dropirq, before segment %0d is sent again", segment));
+    for (int slot = 0; slot < COUNTERS; slot++)
+      values[slot] = expected_counter(slot);
+    status_offset = expected_status();
+    send_limit = 0;
+    restart_segment = segment;
+    restart_request = !restart_request;
+    while (restart_ack != restart_request)
+      @(negedge core_clk);
+    counter_offset = values;
+    counter_base = segment;
+    status_base = segment;
+    log_added = segment;
+    send_through(segment);
+  endtask
+
+  // idle write to IRQ_STATUS, then every register checked against the bits that stay
+  task automatic clear_status(input logic [31:0] data, input logic [3:0] strobe, input string where);
+    logic [3:0] previous;
+    previous = expected_status();
+    axil_write(REG_IRQ_STATUS, data, strobe);
+    cfg_cycles(3);
+    status_offset = strobe[0] ? previous & ~data[3:0] : previous;
+    status_base = segments_sent;
+    check_registers(where);
+  endtask
+
+  // resend a segment that drops a column, so that bit 3 is set again
+  task automatic set_drop_cause(input int segment, input string where);
+    if (log_held.size() < LOG_ENTRIES)
+      fail($sformatf("%s: the log holds %0d entries, so segment %0d would not drop", where, log_held.size(),
+                     segment));
+    resend(segment);
+    settle(where);
+  endtask
+
+  // access in the first configuration cycle after the core domain runs again
+  task automatic expect_after_core_reset(input logic [11:0] address, input logic [31:0] expected,
+                                         input string where);
+    while (!core_in_reset)
+      @(negedge core_clk);
+    while (core_in_reset)
+      @(negedge core_clk);
+    expect_read(address, expected, where);
+  endtask
+
+  // Reads of FAIL_STATUS and IRQ_STATUS in turn while a segment drops its first columns. Bit 3 may not be set
+  // before the dropped count moves, and must be set in a read taken four or more cycles after the count moved.
+  task automatic watch_first_drop(input int segment);
+    logic [31:0] value;
+    logic [7:0] dropped;
+    longint counted_at;
+    longint set_at;
+    bit early;
+    bit late;
+    log_add_segments(segments_sent);
+    dropped = log_dropped;
+    counted_at = -1;
+    set_at = -1;
+    early = 1'b0;
+    late = 1'b0;
+    send_through(segment);
+    while (!outputs_complete()) begin
+      axil_read(REG_FAIL_STATUS, value);
+      if (value[15:8] != dropped && counted_at < 0)
+        counted_at = read_cycle;
+      if (value[15:8] == dropped && set_at >= 0 && !early) begin
+        early = 1'b1;
+        fail($sformatf("dropirq: IRQ_STATUS bit 3 read set at cycle %0d, and no drop counted at cycle %0d", set_at,
+                       read_cycle));
+      end
+      axil_read(REG_IRQ_STATUS, value);
+      if (value[3] === 1'b1 && set_at < 0)
+        set_at = read_cycle;
+      if (value[3] !== 1'b1 && counted_at >= 0 && read_cycle >= counted_at + 4 && !late) begin
+        late = 1'b1;
+        fail($sformatf("dropirq: IRQ_STATUS %h at cycle %0d, the dropped count moved by cycle %0d", value,
+                       read_cycle, counted_at));
+      end
+    end
+    $display("dropirq: segment %0d, dropped count first moved in a read at cycle %0d, bit 3 first set at cycle %0d",
+             segment, counted_at, set_at);
+    if (counted_at < 0 || set_at < 0)
+      fail($sformatf("dropirq: segment %0d dropped no column before its outputs were complete", segment));
+  endtask
+
+  // A clear of IRQ_STATUS meeting the last dropped column of a segment. The segment drops one column in four, so the
+  // bit ends set if the clear acts in or before the cycle of the last drop, and clear if it acts after it. Each
+  // round puts the clear's handshake one core cycle later against the last dropped column's first record offer,
+  // from about 12 cycles before it to 2 after, using the descriptor's phase to reach cycles between configuration
+  // edges.
+  // A handshake at or after the offer must leave the bit clear (the clear acts one to three cycles after it, and the
+  // drop comes by the offer), the outcomes must change from set to clear once, and both must be seen, so one round
+  // met the drop in its own cycle.
+  task automatic clear_meets_drop(input int segment, input logic [3:0] mask);
+    localparam int ROUNDS = 15;
+    logic [31:0] value;
+    int last;
+    longint offer;
+    longint handshake;
+    longint target;
+    int offset [ROUNDS];
+    bit kept [ROUNDS];
+    int switched;
+    bit seen [ROUNDS];
+
+    // the last dropped column's offer, from the descriptor
+    last = log_record[seg_log_start[segment + 1] - 1];
+    set_drop_cause(segment, $sformatf("dropirq, segment %0d without a clear", segment));
+    offer = rec_offer_time[last] - desc_time[segment];
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      sender_hold = 1'b1;
+      resend(segment);
+      @(negedge core_clk);
+      while (now_cycle() % 2 != round % 2)
+        @(negedge core_clk);
+      sender_hold = 1'b0;
+      while (segments_started <= segment)
+        @(negedge core_clk);
+      target = desc_time[segment] + offer - 12 + round;
+      while (now_cycle() < target - 2)
+        @(negedge core_clk);
+      axil_write(REG_IRQ_STATUS, {28'b0, mask}, 4'h1);
+      handshake = write_cycle;
+      wait_counted($sformatf("dropirq, clear of %b meeting the last drop", mask));
+      axil_read(REG_IRQ_STATUS, value);
+      offset[round] = int'(handshake - rec_offer_time[last]);
+      kept[round] = value[3];
+      $display("dropirq: clear of %b at %0d cycles from the last drop's offer, IRQ_STATUS %b", mask, offset[round],
+               value[3:0]);
+      if (offset[round] >= 0 && value[3] !== 1'b0)
+        fail($sformatf("dropirq: IRQ_STATUS %h after a clear %0d cycles after the last drop's offer", value,
+                       offset[round]));
+      if (value[31:4] != 0 || value[2] !== 1'b0 || (mask[1:0] == 2'b00 && value[1:0] !== 2'b11)
+          || (offset[round] <= -4 && value[0] !== 1'b1))
+        fail($sformatf("dropirq: IRQ_STATUS %h after a clear of %b meeting the last drop", value, mask));
+      status_offset = value[3:0];
+      status_base = segments_sent;
+      check_registers($sformatf("dropirq, clear of %b at offset %0d", mask, offset[round]));
+    end
+
+    // one change from set to clear, with every offset of the sweep present
+    switched = 0;
+    for (int round = 0; round < ROUNDS; round++)
+      seen[round] = 1'b0;
+    for (int round = 0; round < ROUNDS; round++) begin
+      if (offset[round] - offset[0] != round)
+        fail($sformatf("dropirq: round %0d of the sweep put the clear at offset %0d, after %0d", round,
+                       offset[round], offset[0]));
+      if (round > 0 && kept[round] && !kept[round - 1])
+        fail($sformatf("dropirq: bit 3 kept by a clear at offset %0d, lost at %0d", offset[round],
+                       offset[round - 1]));
+      if (round > 0 && kept[round] != kept[round - 1])
+        switched = switched + 1;
+    end
+    if (!kept[0] || kept[ROUNDS - 1] || switched != 1)
+      fail($sformatf("dropirq: the sweep of clears of %b did not straddle the last drop", mask));
+  endtask
+
+  // Clears of bit 3 while a segment drops a column in every cycle, each with a read of IRQ_STATUS 0 to 3
+  // configuration cycles after it. Every clear meets a drop, so the bit and irq stay set. The stretch checked starts
+  // at a FAIL_STATUS read that found the count moved and ends at one after which it still moves, since a drop stream
+  // without gaps then covers it. Only one lane gives such a stream: with more, the record port takes one column's
+  // record a cycle and the lanes drop their columns in groups, so the checks are skipped there.
+  task automatic clears_in_drop_stream(input int segment);
+    localparam int CLEARS = 16;
+    logic [31:0] value;
+    logic [31:0] later;
+    logic [7:0] dropped;
+    longint first_at;
+    longint last_at;
+    longint read_at [CLEARS];
+    logic [31:0] read_value [CLEARS];
+    int low;
+    log_add_segments(segments_sent);
+    dropped = log_dropped;
+    irq_low_at.delete();
+    irq_watch = 1'b1;
+    resend(segment);
+    do begin
+      axil_read(REG_FAIL_STATUS, value);
+    end while (value[15:8] == dropped && !outputs_complete());
+    first_at = read_cycle;
+    for (int i = 0; i < CLEARS; i++) begin
+      fork
+        axil_write(REG_IRQ_STATUS, 32'h8, 4'h1);
+        begin
+          cfg_cycles(1 + i % 4);
+          axil_read(REG_IRQ_STATUS, read_value[i]);
+          read_at[i] = read_cycle;
+        end
+      join
+    end
+    axil_read(REG_FAIL_STATUS, value);
+    last_at = read_cycle;
+    axil_read(REG_FAIL_STATUS, later);
+    irq_watch = 1'b0;
+    if (value[15:8] == dropped || later[15:8] == value[15:8])
+      fail($sformatf("dropirq: the drops of segment %0d did not last over the clears (FAIL_STATUS %h, then %h)",
+                     segment, value, later));
+    if (lane_count != 1) begin
+      $display("dropirq: clears in a drop stream not checked at %0d lanes", lane_count);
+      settle($sformatf("dropirq, clears while segment %0d drops", segment));
+      return;
+    end
+    for (int i = 0; i < CLEARS; i++)
+      if (read_at[i] > first_at + 1 && read_at[i] < last_at && read_value[i][3] !== 1'b1)
+        fail($sformatf("dropirq: IRQ_STATUS %h at cycle %0d, with a column dropped in every cycle", read_value[i],
+                       read_at[i]));
+    low = 0;
+    foreach (irq_low_at[i])
+      if (irq_low_at[i] >= first_at + 4 && irq_low_at[i] < last_at) begin
+        low = low + 1;
+        if (low == 1)
+          fail($sformatf("dropirq: irq low at cycle %0d, with a column dropped in every cycle", irq_low_at[i]));
+      end
+    $display("dropirq: %0d clears of bit 3 from cycle %0d to %0d, a column dropped in every cycle, irq low %0d times",
+             CLEARS, first_at, last_at, low);
+    settle($sformatf("dropirq, clears while segment %0d drops", segment));
+  endtask
+
+  // A reset of one domain falling in each cycle from eight before a clear's handshake to five after it. The clear
+  // of bits 1 and 3 meets a status of 1011. After a configuration reset the status reads 1011 or 0001 and never a
+  // mix, and IRQ_ENABLE reads zero. After a core reset the status reads zero, IRQ_ENABLE keeps its value and a new
+  // drop sets bit 3 again.
+  task automatic reset_cuts_clear(input bit core, input int segment);
+    logic [31:0] value;
+    longint start;
+    int latency;
+    cfg_cycles(1);
+    start = now_cycle();
+    axil_write(REG_IRQ_STATUS, 32'h0, 4'h1);
+    latency = int'(write_cycle - start);
+    for (int delay = -8; delay < 6; delay++) begin
+      if (expected_status() != 4'b1011 || log_held.size() < LOG_ENTRIES) begin
+        resend(segment);
+        settle($sformatf("dropirq, bit 3 set before a reset %0d cycles from a clear", delay));
+      end
+      if (expected_status() != 4'b1011)
+        fail($sformatf("dropirq: status %b before a reset %0d cycles from a clear", expected_status(), delay));
+      cfg_cycles(1);
+      fork
+        begin
+          core_cycles(6);
+          axil_write(REG_IRQ_STATUS, 32'hA, 4'h1);
+        end
+        begin
+          core_cycles(6 + latency + delay);
+          if (core) begin
+            core_rst_n = 1'b0;
+            core_cycles(4);
+            core_rst_n = 1'b1;
+          end else begin
+            cfg_rst_n = 1'b0;
+            core_cycles(8);
+            cfg_rst_n = 1'b1;
+          end
+        end
+      join
+      if (!core)
+        irq_enable_shadow = 4'b0000;
+      cfg_cycles(4);
+      wait_core_out_of_reset();
+      expect_read(REG_IRQ_ENABLE, core ? 32'hF : 32'h0,
+                  $sformatf("dropirq, IRQ_ENABLE after a reset %0d cycles from a clear", delay));
+      axil_read(REG_IRQ_STATUS, value);
+      if (core) begin
+        if (value !== 32'h0)
+          fail($sformatf("dropirq: IRQ_STATUS %h after a core reset %0d cycles from a clear", value, delay));
+        zero_expectations();
+        $display("dropirq: core reset %0d cycles from a clear's handshake", delay);
+      end else begin
+        if (value !== 32'hB && value !== 32'h1)
+          fail($sformatf("dropirq: IRQ_STATUS %h after a clear of 1010 cut by a configuration reset %0d cycles from it",
+                         value, delay));
+        status_offset = value[3:0];
+        status_base = segments_sent;
+        $display("dropirq: configuration reset %0d cycles from a clear's handshake, IRQ_STATUS %b", delay, value[3:0]);
+      end
+      write_enable(4'hF);
+      check_registers($sformatf("dropirq, reset %0d cycles from a clear", delay));
+    end
+  endtask
+
+  // dropirq: segments of tests/cases/eco/faillog, several sent more than once. Segments 1 to 4 log 16 columns,
+  // 5 logs 4, 7 logs every column, 14 logs 2 and 15 logs one column in four.
+  task automatic run_dropirq();
+    logic [31:0] value;
+    expect_read(REG_ID, ID_VALUE, "dropirq, ID");
+    axil_read(REG_PARAM, value);
+    lane_count = value[1:0] == 2'd0 ? 1 : int'(value[1:0]);
+    expect_read(REG_IRQ_ENABLE, 32'h0, "dropirq, IRQ_ENABLE after reset");
+    expect_read(REG_IRQ_STATUS, 32'h0, "dropirq, IRQ_STATUS after reset");
+    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
+    expect_read(REG_IRQ_ENABLE, 32'hF, "dropirq, IRQ_ENABLE written with ones");
+    write_enable(4'h8);
+    expect_read(REG_IRQ_ENABLE, 32'h8, "dropirq, IRQ_ENABLE bit 3 alone");
+
+    // the other causes and a full log leave bit 3 clear
+    send_through(0);
+    settle("dropirq, nothing logged");
+    send_through(4);
+    settle("dropirq, 16 columns logged");
+    if (log_held.size() != LOG_ENTRIES || log_dropped != 0)
+      fail("dropirq: segments 1 to 4 did not fill the log");
+
+    // first drops with cause 3 enabled
+    watch_first_drop(5);
+    settle("dropirq, drops with cause 3 enabled");
+    if (irq !== 1'b1)
+      fail("dropirq: irq low with bit 3 set and enabled");
+
+    // drops with cause 3 disabled: the bit is set, irq stays low
+    clear_status(32'hF, 4'h1, "dropirq, every cause cleared");
+    write_enable(4'h0);
+    set_drop_cause(14, "dropirq, drops with every cause disabled");
+    write_enable(4'h7);
+    cfg_cycles(3);
+    if (irq !== 1'b1)
+      fail("dropirq: irq low with causes 0 and 1 set and enabled");
+    clear_status(32'h3, 4'h1, "dropirq, bit 3 left set and disabled");
+    write_enable(4'h8);
+    cfg_cycles(3);
+    if (irq !== 1'b1)
+      fail("dropirq: irq low after bit 3 was enabled");
+    write_enable(4'h0);
+    cfg_cycles(3);
+    if (irq !== 1'b0)
+      fail("dropirq: irq high after every cause was disabled");
+
+    // write one to clear, bit 3 alone and with the others; bits not written stay
+    write_enable(4'h8);
+    axil_write(REG_IRQ_STATUS, 32'h8, 4'h1);
+    while (now_cycle() < write_cycle + 6)
+      @(negedge core_clk);
+    if (irq !== 1'b0)
+      fail("dropirq: irq high 6 cycles after bit 3 was cleared");
+    status_offset = 4'b0;
+    status_base = segments_sent;
+    write_enable(4'hF);
+    set_drop_cause(14, "dropirq, bit 3 set again");
+    clear_status(32'h8, 4'hE, "dropirq, clear of bit 3 without its strobe");
+    clear_status(32'hFFFF_FFF0, 4'hF, "dropirq, clear of bits 31:4");
+    clear_status(32'h7, 4'h1, "dropirq, clear of bits 2:0");
+    clear_status(32'h8, 4'h1, "dropirq, clear of bit 3");
+    set_drop_cause(14, "dropirq, bit 3 set again");
+    clear_status(32'h8, 4'h1, "dropirq, clear of bit 3 alone");
+    clear_status(32'h3, 4'h1, "dropirq, clear of bits 1:0");
+    set_drop_cause(14, "dropirq, bit 3 set again");
+    clear_status(32'h9, 4'h1, "dropirq, clear of bits 3 and 0");
+    set_drop_cause(14, "dropirq, bit 3 set again");
+    clear_status(32'hA, 4'h1, "dropirq, clear of bits 3 and 1");
+    set_drop_cause(14, "dropirq, bit 3 set again");
+    clear_status(32'hFFFF_FFFF, 4'hF, "dropirq, clear of every bit");
+
+    // a clear meeting a drop
+    write_enable(4'h8);
+    clear_meets_drop(15, 4'h8);
+    clear_meets_drop(15, 4'hF);
+    clears_in_drop_stream(7);
+
+    // core reset alone, idle, with bit 3 set
+    write_enable(4'hF);
+    set_drop_cause(14, "dropirq, bit 3 set before a core reset");
+    fork
+      core_reset_restart(20, -1);
+      begin
+        core_cycles(6);
+        expect_read(REG_IRQ_STATUS, 32'h0, "dropirq, IRQ_STATUS read during a core reset");
+        expect_read(REG_IRQ_ENABLE, 32'hF, "dropirq, IRQ_ENABLE read during a core reset");
+      end
+    join
+    expect_after_core_reset(REG_IRQ_STATUS, 32'h0, "dropirq, IRQ_STATUS read right after a core reset");
+    expect_read(REG_IRQ_ENABLE, 32'hF, "dropirq, IRQ_ENABLE kept through a core reset");
+    check_registers("dropirq, after a core reset");
+
+    // core reset alone while columns drop; the source restarts with segment 0, which logs nothing
+    resend(7);
+    wait_record(seg_rec_start[7] + 100);
+    send_through(0);
+    fork
+      core_reset_restart(4, 0);
+      expect_after_core_reset(REG_IRQ_STATUS, 32'h0, "dropirq, IRQ_STATUS read right after a core reset in traffic");
+    join
+    settle("dropirq, after a core reset while columns dropped");
+    expect_first_accept = 1'b0;
+    expect_read(REG_IRQ_ENABLE, 32'hF, "dropirq, IRQ_ENABLE kept through a core reset in traffic");
+
+    // configuration reset alone, idle, with bit 3 set: the status stays, the enable clears
+    resend(7);
+    settle("dropirq, bit 3 set before a configuration reset");
+    cfg_reset(4);
+    expect_read(REG_IRQ_ENABLE, 32'h0, "dropirq, IRQ_ENABLE read right after a configuration reset");
+    check_registers("dropirq, after a configuration reset");
+    write_enable(4'h8);
+    cfg_cycles(3);
+    if (irq !== 1'b1)
+      fail("dropirq: irq low with bit 3 kept through a configuration reset and enabled again");
+
+    // configuration reset alone while columns drop
+    clear_status(32'hF, 4'h1, "dropirq, every cause cleared");
+    write_enable(4'hF);
+    resend(7);
+    wait_record(seg_rec_start[7] + 100);
+    cfg_reset(6);
+    expect_read(REG_IRQ_ENABLE, 32'h0, "dropirq, IRQ_ENABLE read right after a configuration reset in traffic");
+    axil_read(REG_IRQ_STATUS, value);
+    if (value[3] !== 1'b1)
+      fail($sformatf("dropirq: IRQ_STATUS %h after a configuration reset while columns dropped", value));
+    settle("dropirq, after a configuration reset while columns dropped");
+    write_enable(4'hF);
+
+    // resets cutting a clear on its way to the core
+    reset_cuts_clear(1'b0, 14);
+    reset_cuts_clear(1'b1, 7);
+  endtask
+
+  // a fresh block for a sequence that follows another in the same run: both domains reset, the source back at
+  // segment 0 with nothing offered, and nothing expected
+  task automatic fresh_block();
+    send_limit = 0;
+    fork
+      core_reset_restart(12, 0);
+      cfg_reset(6);
+    join
+    expect_first_accept = 1'b0;
+    wait_core_out_of_reset();
+  endtask
+
   // random: random segments and random handshakes everywhere, counters and status read while they change
   task automatic run_random();
     logic [31:0] last_seen [COUNTERS];
     logic [31:0] value;
-    logic [2:0] status_seen;
-    logic [2:0] status_final;
+    logic [3:0] status_seen;
+    logic [3:0] status_final;
     int slot;
     log_track_t track;
     valid_percent = 70;
@@ -1922,11 +2399,11 @@
     for (int i = 0; i < COUNTERS; i++)
       last_seen[i] = '0;
     status_seen = '0;
-    status_final = status_offset;
-    for (int s = status_base; s < seg_count; s++)
-      status_final = status_final | 3'(seg_field(s, F_STATUS));
     track_start(track, seg_count - 1);
-    write_enable(3'(random32()));
+    status_final = expected_status() | {track.final_dropped > 0, 3'b0};
+    for (int s = status_base; s < seg_count; s++)
+      status_final = status_final | 4'(seg_field(s, F_STATUS));
+    write_enable(4'(random32()));
     send_through(seg_count - 1);
     while (!outputs_complete()) begin
       slot = random_below(COUNTERS + 1);
@@ -1935,9 +2412,9 @@
         track_status(track, value, read_cycle, "random");
       end else if (slot == COUNTERS - 1) begin
         axil_read(REG_IRQ_STATUS, value);
-        if ((value[2:0] & status_seen) != status_seen || (value[2:0] & ~status_final) != 3'b0 || value[31:3] != 0)
+        if ((value[3:0] & status_seen) != status_seen || (value[3:0] & ~status_final) != 4'b0 || value[31:4] != 0)
           fail($sformatf("random: IRQ_STATUS read %h, earlier %b, at the end %b", value, status_seen, status_final));
-        status_seen = value[2:0];
+        status_seen = value[3:0];
       end else begin
         axil_read(counter_address(slot), value);
         if (value < last_seen[slot] || value > final_counter(slot))
@@ -1946,7 +2423,7 @@
         last_seen[slot] = value;
       end
       if (chance(10))
-        write_enable(3'(random32()));
+        write_enable(4'(random32()));
       cfg_cycles(random_below(20));
     end
     settle("random");
@@ -1960,7 +2437,7 @@
     string prefix;
     int record;
     prefix = {"tests/cases/eco/", case_name};
-    $readmemh({test_name == "faillog" ? prefix : {"tests/cases/", case_name}, ".in.hex"}, in_mem);
+    $readmemh({case_name == "faillog" ? prefix : {"tests/cases/", case_name}, ".in.hex"}, in_mem);
     $readmemh({prefix, ".log.hex"}, log_mem);
     $readmemh({prefix, ".page.hex"}, page_mem);
     $readmemh({prefix, ".rec.hex"}, rec_mem);
@@ -2021,11 +2498,12 @@
       "backpressure": case_name = "workload";
       "random": case_name = $sformatf("random%0d", seed);
       "decode": case_name = short_run != 0 ? "decode_short" : "decode";
+      "dropirq": case_name = "faillog";
       default: case_name = test_name;
     endcase
     case (test_name)
       "workload", "decode", "range", "backpressure", "events", "errors", "resets", "records", "axil", "random",
-      "faillog": ;
+      "faillog", "dropirq": ;
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish(0);
@@ -2051,7 +2529,12 @@
       "errors": run_errors();
       "resets": run_resets();
       "axil": run_axil();
-      "faillog": run_faillog();
+      "faillog": begin
+        run_faillog();
+        fresh_block();
+        run_dropirq();
+      end
+      "dropirq": run_dropirq();
       default: run_random();
     endcase
 
