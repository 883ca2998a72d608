diff --git a/design.json b/design.json
index c415f2f..e9e0e91 100644
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=records",
       "+test=axil",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=faillog"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/signoff/rsd.toml b/signoff/rsd.toml
index bdd84fe..ff6e32b 100644
--- a/signoff/rsd.toml
+++ b/signoff/rsd.toml
@@ -64,13 +64,13 @@ reason = "asynchronous reset inputs, each sampled by the two-flop synchronizer o
 top = "rsd_tb"
 files = ["tb/rsd_tb.sv"]
 defines = ["RSD_LANES=1"]
-plusargs = ["+test=decode +short=1"]
+plusargs = ["+test=decode +short=1", "+test=faillog"]
 
 [[extra_bench]]
 top = "rsd_tb"
 files = ["tb/rsd_tb.sv"]
 defines = ["RSD_LANES=2"]
-plusargs = ["+test=decode +short=1"]
+plusargs = ["+test=decode +short=1", "+test=faillog"]
 
 # every port: a neighbour's flop through a BUFx4, and a BUFx4 input plus about 20 um of wire
 [[timing.port]]
diff --git a/tb/rsd_tb.sv b/tb/rsd_tb.sv
index 77da5cc..003ee8d 100644
--- a/tb/rsd_tb.sv
+++ b/tb/rsd_tb.sv
@@ -10,6 +10,7 @@ module rsd_tb;
   localparam int MAX_RECORDS = 1 << 15;
   localparam int MAX_SEGMENTS = 256;
   localparam int FIELDS = 16;
+  localparam int COLUMNS = 2048;
 
   // segment table fields
   localparam int F_BEATS = 0;
@@ -22,6 +23,7 @@ module rsd_tb;
   localparam int F_FAIL_WORD = 7;
   localparam int F_N = 8;
   localparam int F_FAILED = 12;
+  localparam int F_LOGGED = 13;
 
   // registers
   localparam logic [11:0] REG_ID = 12'h000;
@@ -35,7 +37,11 @@ module rsd_tb;
   localparam logic [11:0] REG_COL_UNCORRECTABLE = 12'h02C;
   localparam logic [11:0] REG_SYM_CORRECTED = 12'h030;
   localparam logic [11:0] REG_LAST_FAIL = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h5253_4401;
+  localparam logic [11:0] REG_FAIL_STATUS = 12'h100;
+  localparam logic [11:0] REG_FAIL_RELEASE = 12'h104;
+  localparam logic [11:0] REG_FAIL_ENTRY = 12'h140;
+  localparam logic [31:0] ID_VALUE = 32'h5253_4402;
+  localparam int LOG_ENTRIES = 16;
 
   // counter slots of the expected state: SEG_DONE, SEG_FAILED, COL_CORRECTED, COL_UNCORRECTABLE,
   // SYM_CORRECTED, LAST_FAIL
@@ -142,10 +148,15 @@ module rsd_tb;
   int seg_first [MAX_SEGMENTS + 1];
   int seg_page_start [MAX_SEGMENTS + 1];
   int seg_rec_start [MAX_SEGMENTS + 1];
+  logic [31:0] log_mem [MAX_RECORDS];
+  int log_count = 0;
+  int seg_log_start [MAX_SEGMENTS + 1];
+  int log_record [MAX_RECORDS];
 
   // results
   int errors = 0;
   longint rec_time [MAX_RECORDS];
+  longint rec_offer_time [MAX_RECORDS];
   longint desc_time [MAX_SEGMENTS];
   longint stall_cycles [MAX_SEGMENTS];
 
@@ -235,6 +246,7 @@ module rsd_tb;
   int page_ptr = 0;
   int rec_ptr = 0;
   int rec_segment = 0;
+  int offered_ptr = 0;
   bit restart_ack = 1'b0;
 
   function automatic logic [31:0] expected_counter(int slot);
@@ -253,6 +265,36 @@ module rsd_tb;
     return value;
   endfunction
 
+  // Expected fail log: the entries held, oldest first, and the dropped count. A segment's logged columns are added
+  // once its outputs are complete, and releases and core resets act where the bench knows their outcome.
+  logic [31:0] log_held [$];
+  logic [7:0] log_dropped = '0;
+  int log_added = 0;
+
+  function automatic void log_add_segments(int segments);
+    for (int s = log_added; s < segments; s++)
+      for (int j = seg_log_start[s]; j < seg_log_start[s + 1]; j++)
+        if (log_held.size() < LOG_ENTRIES)
+          log_held.push_back(log_mem[1 + j]);
+        else
+          log_dropped = log_dropped + 8'd1;
+    if (segments > log_added)
+      log_added = segments;
+  endfunction
+
+  function automatic void log_release(int count);
+    for (int i = 0; i < count && log_held.size() > 0; i++)
+      void'(log_held.pop_front());
+  endfunction
+
+  function automatic logic [31:0] log_status();
+    return {16'b0, log_dropped, 3'b0, 5'(log_held.size())};
+  endfunction
+
+  function automatic logic [31:0] log_entry(int index);
+    return index < log_held.size() ? log_held[index] : 32'h0;
+  endfunction
+
   function automatic logic [2:0] expected_status();
     logic [2:0] value;
     value = status_offset;
@@ -348,6 +390,10 @@ module rsd_tb;
         end
 
         // records
+        if (rec_valid === 1'b1 && offered_ptr == rec_ptr) begin
+          rec_offer_time[rec_ptr] = now_cycle();
+          offered_ptr = rec_ptr + 1;
+        end
         if (rec_valid === 1'b1 && rec_ptr >= seg_rec_start[segments_started])
           fail($sformatf("rec_valid with no record due (record %0d, data %h)", rec_ptr, rec_data));
         else if (rec_valid === 1'b1 && rec_ready) begin
@@ -392,6 +438,7 @@ module rsd_tb;
       segments_sent = restart_segment;
       page_ptr = seg_page_start[restart_segment];
       rec_ptr = seg_rec_start[restart_segment];
+      offered_ptr = rec_ptr;
       rec_segment = restart_segment;
       source_stalled = 1'b0;
     end
@@ -706,10 +753,18 @@ module rsd_tb;
     check_registers(where);
   endtask
 
+  task automatic check_log(input string where);
+    log_add_segments(segments_sent);
+    expect_read(REG_FAIL_STATUS, log_status(), {where, ", FAIL_STATUS"});
+    for (int i = 0; i < LOG_ENTRIES; i++)
+      expect_read(REG_FAIL_ENTRY + 12'(4 * i), log_entry(i), $sformatf("%s, FAIL_ENTRY[%0d]", where, i));
+  endtask
+
   task automatic check_registers(input string where);
     for (int slot = 0; slot < COUNTERS; slot++)
       expect_read(counter_address(slot), expected_counter(slot), where);
     expect_read(REG_IRQ_STATUS, {29'b0, expected_status()}, where);
+    check_log(where);
     cfg_cycles(3);
     if (irq !== |(expected_status() & irq_enable_shadow))
       fail($sformatf("%s: irq %b with status %b and enable %b", where, irq, expected_status(), irq_enable_shadow));
@@ -732,6 +787,9 @@ module rsd_tb;
     counter_base = segments_sent;
     status_offset = '0;
     status_base = segments_sent;
+    log_held.delete();
+    log_dropped = '0;
+    log_added = segments_sent;
   endtask
 
   // wait until beat index beat of the stream has been taken
@@ -864,8 +922,11 @@ module rsd_tb;
 
   task automatic run_range();
     write_enable(3'b111);
-    send_through(seg_count - 1);
-    settle("range");
+    for (int s = 0; s < seg_count; s++) begin
+      send_through(s);
+      settle($sformatf("range, segment %0d, n = %0d", s, seg_field(s, F_N)));
+      release_idle(LOG_ENTRIES, $sformatf("range, log released after segment %0d", s));
+    end
   endtask
 
   // events: segments 0 to 6 of tests/cases/events
@@ -1026,6 +1087,7 @@ module rsd_tb;
         core_cycles(4);
         expect_read(REG_SEG_DONE, 32'h0, "resets, counter read during a core reset");
         expect_read(REG_COL_UNCORRECTABLE, 32'h0, "resets, counter read during a core reset");
+        expect_read(REG_FAIL_STATUS, 32'h0, "resets, FAIL_STATUS read during a core reset");
         expect_read(REG_IRQ_ENABLE, 32'h7, "resets, IRQ_ENABLE kept through a core reset");
       end
     join
@@ -1214,10 +1276,10 @@ module rsd_tb;
     expect_read(12'h006, 32'(value), "axil, PARAM at 0x006");
     expect_read(12'h003, ID_VALUE, "axil, ID at 0x003");
 
-    // reserved window and unlisted addresses read zero and ignore writes
+    // the fail-log window, with the log empty, and unlisted addresses read zero and ignore writes
     for (int a = 'h100; a < 'h180; a = a + 4) begin
       axil_write(12'(a), 32'hFFFF_FFFF, 4'hF);
-      expect_read(12'(a), 32'h0, "axil, reserved window");
+      expect_read(12'(a), 32'h0, "axil, fail-log window");
     end
     foreach (unlisted[i]) begin
       axil_write(unlisted[i], random32(), 4'hF);
@@ -1343,6 +1405,508 @@ module rsd_tb;
     axil_random = 1'b0;
   endtask
 
+  // ---------------------------------------------------------------------------------------------------------------
+  // Fail log
+
+  // release with nothing in flight
+  task automatic release_idle(input int count, input string where);
+    axil_write(REG_FAIL_RELEASE, 32'(count), 4'h1);
+    cfg_cycles(3);
+    log_add_segments(segments_sent);
+    log_release(count);
+    check_log(where);
+  endtask
+
+  // Reads of FAIL_STATUS while segments fill the log and nothing is released: the count and the dropped count only
+  // grow, up to what the segments give in the end, and every column whose record was first offered two or more
+  // cycles before a read is counted in it. The dropped count is followed across its wrap, so fewer than 256 columns
+  // may be dropped between two reads.
+  typedef struct packed {
+    int held;
+    logic [7:0] dropped;
+    int first;
+    int last;
+    int final_held;
+    int final_dropped;
+    int count_seen;
+    int dropped_seen;
+  } log_track_t;
+
+  task automatic track_start(output log_track_t track, input int last_segment);
+    log_add_segments(segments_sent);
+    track.held = log_held.size();
+    track.dropped = log_dropped;
+    track.first = seg_log_start[segments_sent];
+    track.last = seg_log_start[last_segment + 1];
+    track.final_held = track.held + track.last - track.first;
+    if (track.final_held > LOG_ENTRIES)
+      track.final_held = LOG_ENTRIES;
+    track.final_dropped = track.held + track.last - track.first - track.final_held;
+    track.count_seen = track.held;
+    track.dropped_seen = 0;
+  endtask
+
+  function automatic logic [31:0] track_entry(log_track_t track, int index);
+    if (index >= track.final_held)
+      return 32'h0;
+    if (index < track.held)
+      return log_held[index];
+    return log_mem[1 + track.first + index - track.held];
+  endfunction
+
+  task automatic track_status(inout log_track_t track, input logic [31:0] value, input longint at, input string where);
+    int count;
+    int dropped;
+    int offered;
+    count = int'(value[4:0]);
+    dropped = track.dropped_seen + int'(8'(value[15:8] - track.dropped));
+    offered = 0;
+    for (int j = track.first; j < track.last; j++)
+      if (log_record[j] < offered_ptr && rec_offer_time[log_record[j]] <= at - 2)
+        offered = offered + 1;
+    if ((value & ~32'h0000_FF1F) != 0 || count > LOG_ENTRIES || count < track.count_seen || dropped < track.dropped_seen
+        || count > track.final_held || dropped > track.final_dropped || (dropped > 0 && count != LOG_ENTRIES))
+      fail($sformatf("%s: FAIL_STATUS read %h while the log fills; count %0d, dropped %0d before; %0d, %0d at the end",
+                     where, value, track.count_seen, track.dropped_seen, track.final_held, track.final_dropped));
+    if (count - track.held + dropped < offered)
+      fail($sformatf("%s: FAIL_STATUS read %h at cycle %0d, after %0d logged columns had their records offered", where,
+                     value, at, offered));
+    track.count_seen = count;
+    track.dropped_seen = dropped;
+    track.dropped = value[15:8];
+  endtask
+
+  // A read of the log and a release, the read taken two core cycles per step from the write's handshake. Taken in the
+  // same cycle or before, it returns the log before the release. The release reaches the core one to three cycles
+  // after the handshake and acts at the edge that ends its pulse, so a read six cycles later returns the log after it.
+  task automatic release_meets_read(input int step, input logic [11:0] address, input int count);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    longint read_at;
+    longint write_at;
+    int index;
+    log_add_segments(segments_sent);
+    index = int'(address - REG_FAIL_ENTRY) / 4;
+    old_value = address == REG_FAIL_STATUS ? log_status() : log_entry(index);
+    log_release(count);
+    new_value = address == REG_FAIL_STATUS ? log_status() : log_entry(index);
+    fork
+      begin
+        cfg_cycles(step < 0 ? 1 - step : 1);
+        axil_write(REG_FAIL_RELEASE, 32'(count), 4'h1);
+        write_at = write_cycle;
+      end
+      begin
+        cfg_cycles(step < 0 ? 1 : 1 + step);
+        axil_read(address, value);
+        read_at = read_cycle;
+      end
+    join
+    $display("faillog: read of %h taken at cycle %0d returned %h, release of %0d taken at cycle %0d", address, read_at,
+             value, count, write_at);
+    if (read_at <= write_at && value !== old_value)
+      fail($sformatf("faillog: read of %h at cycle %0d returned %h, not %h from before the release at cycle %0d",
+                     address, read_at, value, old_value, write_at));
+    if (read_at >= write_at + 6 && value !== new_value)
+      fail($sformatf("faillog: read of %h at cycle %0d returned %h, not %h from after the release at cycle %0d",
+                     address, read_at, value, new_value, write_at));
+    if (value !== old_value && value !== new_value)
+      fail($sformatf("faillog: read of %h returned %h, neither %h from before the release nor %h from after it",
+                     address, value, old_value, new_value));
+    cfg_cycles(3);
+    check_registers("faillog, after a release that met a read");
+  endtask
+
+  // Reads of FAIL_STATUS and of entries while a segment fills the log. An entry reads zero or its whole value, and
+  // an entry below a count already read, or below an entry already seen whole, reads its whole value.
+  task automatic reads_while_filling(input int segment);
+    log_track_t track;
+    logic [31:0] value;
+    int seen;
+    int index;
+    int reads;
+    int ahead;
+    track_start(track, segment);
+    seen = track.held;
+    reads = 0;
+    ahead = 0;
+    send_through(segment);
+    while (!outputs_complete()) begin
+      axil_read(REG_FAIL_STATUS, value);
+      track_status(track, value, read_cycle, "faillog");
+      reads = reads + 1;
+      if (track.count_seen > seen)
+        seen = track.count_seen;
+      index = chance(50) && seen < LOG_ENTRIES ? seen : random_below(LOG_ENTRIES);
+      axil_read(REG_FAIL_ENTRY + 12'(4 * index), value);
+      if (value !== 32'h0 && value !== track_entry(track, index))
+        fail($sformatf("faillog: FAIL_ENTRY[%0d] read %h while the log fills, expected %h or zero", index, value,
+                       track_entry(track, index)));
+      if (index < seen && value !== track_entry(track, index))
+        fail($sformatf("faillog: FAIL_ENTRY[%0d] read %h below a count of %0d already read", index, value, seen));
+      if (value !== 32'h0 && index >= seen)
+        seen = index + 1;
+      if (value === 32'h0 && index >= seen)
+        ahead = ahead + 1;
+    end
+    $display("faillog: segment %0d, %0d FAIL_STATUS reads while the log filled, %0d entry reads ahead of the count",
+             segment, reads, ahead);
+    settle($sformatf("faillog, reads while segment %0d filled the log", segment));
+  endtask
+
+  // Firmware's reading of the log while a segment logs columns: FAIL_STATUS, that many entries, and a release of that
+  // many. Columns logged meanwhile stay.
+  task automatic read_and_release(input int segment);
+    log_track_t track;
+    logic [31:0] value;
+    int count;
+    track_start(track, segment);
+    send_through(segment);
+    wait_record(seg_rec_start[segment] + seg_field(segment, F_RECORDS) / 3);
+    axil_read(REG_FAIL_STATUS, value);
+    track_status(track, value, read_cycle, "faillog, read and release");
+    count = int'(value[4:0]);
+    for (int i = 0; i < count; i++)
+      expect_read(REG_FAIL_ENTRY + 12'(4 * i), track_entry(track, i),
+                  $sformatf("faillog, entry %0d before its release", i));
+    axil_write(REG_FAIL_RELEASE, 32'(count), 4'h1);
+    $display("faillog: read %0d entries and released them while segment %0d logged columns", count, segment);
+    settle_outputs();
+    cfg_cycles(3);
+    log_add_segments(segments_sent);
+    log_release(count);
+    settle($sformatf("faillog, read and release while segment %0d logged columns", segment));
+  endtask
+
+  // A release with the record port stalled: the first logged column's record is offered and waits, so its entry is
+  // present and a release of one removes exactly it.
+  task automatic release_stalled(input int segment);
+    logic [31:0] value;
+    int first;
+    first = seg_log_start[segment];
+    rec_ready_percent = 0;
+    send_through(segment);
+    while (offered_ptr <= seg_rec_start[segment])
+      @(negedge core_clk);
+    core_cycles(20);
+    if (offered_ptr != seg_rec_start[segment] + 1 || log_record[first] != seg_rec_start[segment])
+      fail("faillog: the stalled record port let more than the first record through");
+    axil_read(REG_FAIL_STATUS, value);
+    if (value[4:0] == 5'd0 || int'(value[4:0]) > seg_field(segment, F_LOGGED) || value[15:8] != log_dropped)
+      fail($sformatf("faillog: FAIL_STATUS %h with the first logged column's record offered", value));
+    expect_read(REG_FAIL_ENTRY, log_mem[1 + first], "faillog, entry of the offered record");
+    axil_write(REG_FAIL_RELEASE, 32'h1, 4'h1);
+    cfg_cycles(4);
+    axil_read(REG_FAIL_ENTRY, value);
+    if (value !== 32'h0 && value !== log_mem[2 + first])
+      fail($sformatf("faillog: entry 0 %h after a release of one with the record port stalled", value));
+    rec_ready_percent = 100;
+    settle_outputs();
+    cfg_cycles(3);
+    log_add_segments(segments_sent);
+    log_release(1);
+    settle("faillog, release with the record port stalled");
+  endtask
+
+  bit release_offsets [2][8];
+  int lane_count = 1;
+
+  // A release meeting a column logged in every fourth, from column 296 on. The write's handshake is placed offset
+  // cycles after a fixed point of the segment's decode, about column 310 (the descriptor's acceptance plus 660 and
+  // 300 / LANES, and 12 more where the records of columns 0 to 19 hold the lanes), and the runs step offset through
+  // eight consecutive cycles, in which LANES = 3 logs columns in six.
+  // Columns whose records were offered two or more cycles before the handshake are older than the release.
+  //   kind 0: a release of every entry, with up to four entries held and 12 columns to come: the log holds the
+  //   columns logged after the release, in order, and nothing is dropped.
+  //   kind 1: a log filled by columns 0 to 19 (four dropped) and a release of eight, with 40 columns to come: entries
+  //   0 to 7 are columns 8 to 15, and the first eight columns logged after the release follow them.
+  task automatic release_meets_columns(input int segment, input int offset, input int kind);
+    logic [31:0] status;
+    logic [31:0] entries [LOG_ENTRIES];
+    logic [31:0] expected_entry;
+    longint handshake;
+    longint target;
+    int held;
+    logic [7:0] dropped;
+    int first;
+    int total;
+    int window;
+    int older;
+    int kept;
+    int start;
+    int added;
+    log_add_segments(segments_sent);
+    held = log_held.size();
+    dropped = log_dropped;
+    first = seg_log_start[segment];
+    total = seg_field(segment, F_LOGGED);
+    window = kind == 0 ? 0 : 20;
+    kept = kind == 0 ? 0 : 8;
+    if ((kind == 0 && (held > 4 || total != 12)) || (kind == 1 && (held != 0 || total != 60)))
+      fail($sformatf("faillog: segment %0d does not suit a release of kind %0d", segment, kind));
+
+    sender_hold = 1'b1;
+    send_through(segment);
+    @(negedge core_clk);
+    while (now_cycle() % 2 != offset % 2)
+      @(negedge core_clk);
+    sender_hold = 1'b0;
+    while (segments_started <= segment)
+      @(negedge core_clk);
+    target = desc_time[segment] + 660 + 300 / lane_count + (kind == 0 ? 0 : 12) + offset;
+    while (now_cycle() < target - 2)
+      @(negedge core_clk);
+    axil_write(REG_FAIL_RELEASE, kind == 0 ? 32'h1F : 32'h8, 4'h1);
+    handshake = write_cycle;
+    if (handshake - target + offset inside {[0:7]})
+      release_offsets[kind][handshake - target + offset] = 1'b1;
+    settle_outputs();
+    cfg_cycles(4);
+    axil_read(REG_FAIL_STATUS, status);
+    for (int i = 0; i < LOG_ENTRIES; i++)
+      axil_read(REG_FAIL_ENTRY + 12'(4 * i), entries[i]);
+
+    // the columns of the window older than the release
+    older = 0;
+    for (int j = first; j < first + total; j++)
+      if (log_record[j] < offered_ptr && rec_offer_time[log_record[j]] <= handshake - 2)
+        older = older + 1;
+    if (kind == 1 && older < window)
+      fail("faillog: columns 0 to 19 were not all offered before the release");
+    older = older - window;
+
+    // where the run of columns after the release starts
+    added = int'(status[4:0]) - kept;
+    start = total - window;
+    if (added > 0) begin
+      start = -1;
+      for (int j = 0; j < total - window; j++)
+        if (log_mem[1 + first + window + j] == entries[kept])
+          start = j;
+    end
+    $display("faillog: release of kind %0d at cycle %0d, offset %0d in segment %0d; %0d columns older, run from %0d",
+             kind, handshake, handshake - target + offset, segment, older, start);
+    if (start < older || added < 0 || added > total - window - start)
+      fail($sformatf("faillog: FAIL_STATUS %h and entry %0d %h after a release of kind %0d; %0d columns were older",
+                     status, kept, entries[kept], kind, older));
+    else if (added != (kind == 0 ? total - start : (total - window - start < 8 ? total - window - start : 8)))
+      fail($sformatf("faillog: %0d columns logged after a release of kind %0d that met the window at %0d", added, kind,
+                     start));
+    if (status[15:8] != dropped + 8'(kind == 0 ? 0 : 4 + total - window - added))
+      fail($sformatf("faillog: dropped count %0d after a release of kind %0d, %0d before", status[15:8], kind,
+                     dropped));
+    for (int i = 0; i < LOG_ENTRIES; i++) begin
+      if (i < kept)
+        expected_entry = log_mem[1 + first + 8 + i];
+      else if (i < kept + added)
+        expected_entry = log_mem[1 + first + window + start + i - kept];
+      else
+        expected_entry = 32'h0;
+      if (entries[i] !== expected_entry)
+        fail($sformatf("faillog: FAIL_ENTRY[%0d] %h after a release of kind %0d, expected %h", i, entries[i], kind,
+                       expected_entry));
+    end
+
+    // the log as read from here on
+    log_held.delete();
+    for (int i = 0; i < int'(status[4:0]); i++)
+      log_held.push_back(entries[i]);
+    log_dropped = status[15:8];
+    log_added = segment + 1;
+    settle($sformatf("faillog, release meeting the columns of segment %0d", segment));
+  endtask
+
+  // access in the first configuration cycle after the core domain runs again
+  task automatic read_after_core_reset(input string where);
+    while (!core_in_reset)
+      @(negedge core_clk);
+    while (core_in_reset)
+      @(negedge core_clk);
+    expect_read(REG_FAIL_STATUS, 32'h0, where);
+  endtask
+
+  // A release of two cut by a configuration reset falling from seven cycles before its handshake to two after: it
+  // acts in whole or not at all.
+  task automatic release_cut_by_reset();
+    logic [31:0] status;
+    logic [31:0] value;
+    longint start;
+    int latency;
+    cfg_cycles(1);
+    start = now_cycle();
+    axil_write(REG_FAIL_RELEASE, 32'h0, 4'h1);
+    latency = int'(write_cycle - start);
+    for (int delay = -7; delay < 3; delay++) begin
+      log_add_segments(segments_sent);
+      cfg_cycles(1);
+      fork
+        begin
+          core_cycles(6);
+          axil_write(REG_FAIL_RELEASE, 32'h2, 4'h1);
+        end
+        begin
+          core_cycles(6 + latency + delay);
+          cfg_rst_n = 1'b0;
+          core_cycles(8);
+          cfg_rst_n = 1'b1;
+        end
+      join
+      irq_enable_shadow = 3'b000;
+      cfg_cycles(4);
+      axil_read(REG_FAIL_STATUS, status);
+      axil_read(REG_FAIL_ENTRY, value);
+      if (status === log_status() && value === log_entry(0)) begin
+        $display("faillog: configuration reset %0d cycles from a release's handshake, the release was dropped", delay);
+      end else begin
+        log_release(2);
+        if (status !== log_status() || value !== log_entry(0))
+          fail($sformatf("faillog: FAIL_STATUS %h, entry 0 %h after a release cut by a reset %0d cycles from it",
+                         status, value, delay));
+        $display("faillog: configuration reset %0d cycles from a release's handshake, the release acted", delay);
+      end
+    end
+    write_enable(3'b111);
+    check_registers("faillog, releases cut by a configuration reset");
+  endtask
+
+  // faillog: segments 0 to 35 of tests/cases/eco/faillog
+  task automatic run_faillog();
+    logic [31:0] value;
+    write_enable(3'b111);
+    expect_read(REG_ID, ID_VALUE, "faillog, ID");
+    axil_read(REG_PARAM, value);
+    lane_count = value[1:0] == 2'd0 ? 1 : int'(value[1:0]);
+    check_log("faillog, after reset");
+
+    // clean traffic logs nothing
+    send_through(1);
+    settle("faillog, clean traffic");
+
+    // short root counts with f = 0 and with erasures, sigma_L = 0, repeated roots, then a full log that drops
+    for (int s = 2; s <= 6; s++) begin
+      send_through(s);
+      settle($sformatf("faillog, segment %0d", s));
+    end
+
+    // the rest of the window, writes to read-only addresses, COMMAND and a release without its strobe leave the log
+    for (int a = 'h104; a < 'h140; a = a + 4)
+      expect_read(12'(a), 32'h0, "faillog, window between FAIL_STATUS and the entries");
+    axil_write(REG_FAIL_STATUS, 32'hFFFF_FFFF, 4'hF);
+    axil_write(REG_FAIL_ENTRY, 32'hFFFF_FFFF, 4'hF);
+    axil_write(REG_FAIL_ENTRY + 12'h3C, 32'hFFFF_FFFF, 4'hF);
+    axil_write(REG_FAIL_RELEASE, 32'h1F, 4'hE);
+    axil_write(REG_COMMAND, 32'hFFFF_FFFF, 4'hF);
+    cfg_cycles(3);
+    for (int slot = 0; slot < COUNTERS; slot++)
+      counter_offset[slot] = '0;
+    counter_base = segments_sent;
+    check_registers("faillog, writes that leave the log");
+
+    // releases with nothing in flight: none, some, bits above 4:0, all
+    release_idle(0, "faillog, release of none");
+    release_idle(5, "faillog, release of five");
+    axil_write(REG_FAIL_RELEASE, 32'hFFFF_FFE3, 4'hF);
+    cfg_cycles(3);
+    log_release(3);
+    check_log("faillog, release of three with bits 31:5 set");
+    release_idle(31, "faillog, release of more than the log holds");
+
+    // every column logged, back to back in every lane; the dropped count wraps
+    send_through(7);
+    settle("faillog, every column logged");
+
+    // back to back in every lane, each after a release that meets a read
+    release_meets_read(0, REG_FAIL_STATUS, 16);
+    for (int s = 8; s <= 10; s++) begin
+      send_through(s);
+      settle($sformatf("faillog, columns back to back, segment %0d", s));
+      case (s)
+        8: release_meets_read(1, REG_FAIL_ENTRY, 6);
+        9: release_meets_read(-1, REG_FAIL_STATUS, 31);
+        default: release_meets_read(3, REG_FAIL_ENTRY + 12'h3C, 3);
+      endcase
+      release_idle(31, "faillog, released");
+    end
+
+    // reads while the log fills
+    reads_while_filling(11);
+    release_idle(31, "faillog, released");
+    reads_while_filling(12);
+
+    // firmware reads and releases while columns are logged
+    release_idle(log_held.size() - 4, "faillog, four entries left");
+    read_and_release(13);
+
+    // a release with the record port stalled
+    release_idle(31, "faillog, released");
+    release_stalled(14);
+
+    // releases meeting logged columns, at eight consecutive offsets
+    for (int s = 15; s <= 22; s++) begin
+      if (log_held.size() > 4)
+        release_idle(log_held.size() - 4, "faillog, four entries left");
+      release_meets_columns(s, s - 15, 0);
+    end
+    for (int s = 23; s <= 30; s++) begin
+      release_idle(31, "faillog, released");
+      release_meets_columns(s, s - 23, 1);
+    end
+    for (int kind = 0; kind < 2; kind++)
+      for (int offset = 0; offset < 8; offset++)
+        if (!release_offsets[kind][offset])
+          fail($sformatf("faillog: no release of kind %0d was placed at offset %0d", kind, offset));
+
+    // configuration reset alone, idle, with the log full; the log keeps its entries, and a release caught by a reset
+    // acts in whole or not at all
+    release_idle(31, "faillog, released");
+    send_through(31);
+    settle("faillog, log full before a configuration reset");
+    cfg_reset(4);
+    expect_read(REG_FAIL_STATUS, log_status(), "faillog, FAIL_STATUS read right after a configuration reset");
+    write_enable(3'b111);
+    check_registers("faillog, after a configuration reset");
+    release_cut_by_reset();
+
+    // configuration reset while the log fills; it goes on filling
+    release_idle(31, "faillog, released");
+    send_through(32);
+    wait_record(seg_rec_start[32] + seg_field(32, F_RECORDS) / 3);
+    cfg_reset(6);
+    axil_read(REG_FAIL_STATUS, value);
+    if (value[4:0] == 5'd0 || int'(value[4:0]) > LOG_ENTRIES)
+      fail($sformatf("faillog: FAIL_STATUS %h right after a configuration reset in traffic", value));
+    write_enable(3'b111);
+    settle("faillog, after a configuration reset in traffic");
+
+    // core reset alone, idle, with the log full: it reads zero in the reset, and the log and dropped count are empty
+    // after it
+    send_through(33);
+    settle("faillog, log full before a core reset");
+    fork
+      core_reset_restart(20, -1);
+      begin
+        core_cycles(6);
+        expect_read(REG_FAIL_STATUS, 32'h0, "faillog, FAIL_STATUS read during a core reset");
+        expect_read(REG_FAIL_ENTRY, 32'h0, "faillog, FAIL_ENTRY[0] read during a core reset");
+      end
+    join
+    read_after_core_reset("faillog, FAIL_STATUS read right after a core reset");
+    check_registers("faillog, after a core reset");
+
+    // shortest core reset while the log fills; the source restarts with segment 35, which must be taken in the first
+    // cycle after the reset and logs from entry 0
+    send_through(34);
+    wait_record(seg_rec_start[34] + 100);
+    send_through(35);
+    fork
+      core_reset_restart(4, 35);
+      read_after_core_reset("faillog, FAIL_STATUS read right after a core reset in traffic");
+    join
+    settle("faillog, after a core reset in traffic");
+    expect_first_accept = 1'b0;
+  endtask
+
   // random: random segments and random handshakes everywhere, counters and status read while they change
   task automatic run_random();
     logic [31:0] last_seen [COUNTERS];
@@ -1350,6 +1914,7 @@ module rsd_tb;
     logic [2:0] status_seen;
     logic [2:0] status_final;
     int slot;
+    log_track_t track;
     valid_percent = 70;
     page_ready_percent = 60;
     rec_ready_percent = 65;
@@ -1360,11 +1925,15 @@ module rsd_tb;
     status_final = status_offset;
     for (int s = status_base; s < seg_count; s++)
       status_final = status_final | 3'(seg_field(s, F_STATUS));
+    track_start(track, seg_count - 1);
     write_enable(3'(random32()));
     send_through(seg_count - 1);
     while (!outputs_complete()) begin
-      slot = random_below(COUNTERS);
-      if (slot == COUNTERS - 1) begin
+      slot = random_below(COUNTERS + 1);
+      if (slot == COUNTERS) begin
+        axil_read(REG_FAIL_STATUS, value);
+        track_status(track, value, read_cycle, "random");
+      end else if (slot == COUNTERS - 1) begin
         axil_read(REG_IRQ_STATUS, value);
         if ((value[2:0] & status_seen) != status_seen || (value[2:0] & ~status_final) != 3'b0 || value[31:3] != 0)
           fail($sformatf("random: IRQ_STATUS read %h, earlier %b, at the end %b", value, status_seen, status_final));
@@ -1389,8 +1958,10 @@ module rsd_tb;
 
   task automatic load_case();
     string prefix;
-    prefix = {"tests/cases/", case_name};
-    $readmemh({prefix, ".in.hex"}, in_mem);
+    int record;
+    prefix = {"tests/cases/eco/", case_name};
+    $readmemh({test_name == "faillog" ? prefix : {"tests/cases/", case_name}, ".in.hex"}, in_mem);
+    $readmemh({prefix, ".log.hex"}, log_mem);
     $readmemh({prefix, ".page.hex"}, page_mem);
     $readmemh({prefix, ".rec.hex"}, rec_mem);
     $readmemh({prefix, ".seg.hex"}, seg_mem);
@@ -1398,13 +1969,16 @@ module rsd_tb;
     page_count = int'(page_mem[0][31:0]);
     rec_count = int'(rec_mem[0]);
     seg_count = int'(seg_mem[0]);
+    log_count = int'(log_mem[0]);
     if (seg_count <= 0 || seg_count > MAX_SEGMENTS || beat_count <= 0 || beat_count >= MAX_BEATS)
       fail($sformatf("case %s could not be read", case_name));
     seg_first[0] = 0;
     seg_page_start[0] = 0;
     seg_rec_start[0] = 0;
+    seg_log_start[0] = 0;
     for (int s = 0; s < seg_count; s++) begin
       seg_first[s + 1] = seg_first[s] + seg_field(s, F_BEATS);
+      seg_log_start[s + 1] = seg_log_start[s] + seg_field(s, F_LOGGED);
       seg_page_start[s + 1] = seg_page_start[s] + seg_field(s, F_PAGE_BEATS);
       seg_rec_start[s + 1] = seg_rec_start[s] + seg_field(s, F_RECORDS);
       stall_cycles[s] = 0;
@@ -1414,10 +1988,23 @@ module rsd_tb;
       seg_first[s] = seg_first[seg_count];
       seg_page_start[s] = seg_page_start[seg_count];
       seg_rec_start[s] = seg_rec_start[seg_count];
+      seg_log_start[s] = seg_log_start[seg_count];
     end
     if (seg_first[seg_count] != beat_count || seg_page_start[seg_count] != page_count
-        || seg_rec_start[seg_count] != rec_count)
+        || seg_rec_start[seg_count] != rec_count || seg_log_start[seg_count] != log_count)
       fail($sformatf("case %s: segment table does not add up", case_name));
+
+    // each logged column's uncorrectable-column record
+    for (int s = 0; s < seg_count; s++) begin
+      record = seg_rec_start[s];
+      for (int j = seg_log_start[s]; j < seg_log_start[s + 1]; j++) begin
+        while (record < seg_rec_start[s + 1] && rec_mem[1 + record] != (log_mem[1 + j] & 32'hFE00FFE0 | 32'h0100_0000))
+          record = record + 1;
+        if (record == seg_rec_start[s + 1])
+          fail($sformatf("case %s: logged entry %h has no record", case_name, log_mem[1 + j]));
+        log_record[j] = record;
+      end
+    end
   endtask
 
   initial begin
@@ -1437,7 +2024,8 @@ module rsd_tb;
       default: case_name = test_name;
     endcase
     case (test_name)
-      "workload", "decode", "range", "backpressure", "events", "errors", "resets", "records", "axil", "random": ;
+      "workload", "decode", "range", "backpressure", "events", "errors", "resets", "records", "axil", "random",
+      "faillog": ;
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $finish(0);
@@ -1463,6 +2051,7 @@ module rsd_tb;
       "errors": run_errors();
       "resets": run_resets();
       "axil": run_axil();
+      "faillog": run_faillog();
       default: run_random();
     endcase
 
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index a4594bc..a1d026b 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -20,6 +20,7 @@ RUNS=(
   "+test=axil"
   "+test=random +seed=1"
   "+test=random +seed=2"
+  "+test=faillog"
 )
 
 mapfile -t RTL < <(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f | grep -v '^[[:space:]]*$')
@@ -73,6 +74,7 @@ fi
 for lanes in 1 2; do
   if build "lanes$lanes" "+define+RSD_LANES=$lanes"; then
     run "lanes$lanes" "+test=decode +short=1"
+    run "lanes$lanes" "+test=faillog"
   else
     failed=$((failed + 1))
   fi
