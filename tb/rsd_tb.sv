// Self-checking top-level testbench of rsd

`timescale 1ns / 1ps

module rsd_tb;

  // case file limits (tests/gen_cases.py)
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_PAGE_BEATS = 1 << 15;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int MAX_SEGMENTS = 256;
  localparam int FIELDS = 16;

  // segment table fields
  localparam int F_BEATS = 0;
  localparam int F_PAGE_BEATS = 1;
  localparam int F_RECORDS = 2;
  localparam int F_STATUS = 3;
  localparam int F_COL_CORRECTED = 4;
  localparam int F_COL_UNCORRECTABLE = 5;
  localparam int F_SYM_CORRECTED = 6;
  localparam int F_FAIL_WORD = 7;
  localparam int F_N = 8;
  localparam int F_FAILED = 12;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAM = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_SEG_DONE = 12'h020;
  localparam logic [11:0] REG_SEG_FAILED = 12'h024;
  localparam logic [11:0] REG_COL_CORRECTED = 12'h028;
  localparam logic [11:0] REG_COL_UNCORRECTABLE = 12'h02C;
  localparam logic [11:0] REG_SYM_CORRECTED = 12'h030;
  localparam logic [11:0] REG_LAST_FAIL = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h5253_4401;

  // counter slots of the expected state: SEG_DONE, SEG_FAILED, COL_CORRECTED, COL_UNCORRECTABLE,
  // SYM_CORRECTED, LAST_FAIL
  localparam int COUNTERS = 6;

  // ports
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [31:0] rec_data;
  wire rec_valid;
  logic rec_ready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  rsd dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  int short_run = 0;
  real period_ns = 1.0;
  longint watchdog_cycles = 400000;

  // case data
  logic [143:0] in_mem [MAX_BEATS];
  logic [83:0] page_mem [MAX_PAGE_BEATS];
  logic [31:0] rec_mem [MAX_RECORDS];
  logic [31:0] seg_mem [1 + MAX_SEGMENTS * FIELDS];
  int beat_count = 0;
  int page_count = 0;
  int rec_count = 0;
  int seg_count = 0;
  int seg_first [MAX_SEGMENTS + 1];
  int seg_page_start [MAX_SEGMENTS + 1];
  int seg_rec_start [MAX_SEGMENTS + 1];

  // results
  int errors = 0;
  longint rec_time [MAX_RECORDS];
  longint desc_time [MAX_SEGMENTS];
  longint stall_cycles [MAX_SEGMENTS];

  // random numbers of the bench (xorshift), independent of the simulator's own
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // core_clk cycles: the count of rising edges so far, so rising edge k and the falling edge after it give k + 1. The
  // clock process counts each edge just before it drives it, so every process that the edge wakes reads a count that
  // includes it. An integer count holds at any period; dividing the time by the period did not, where an edge's time
  // in binary lies just under k + 0.5 periods.
  longint core_edges = 0;

  function automatic longint now_cycle();
    return core_edges;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL at core cycle %0d: %s", now_cycle(), message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish(0);
    end
  endtask

  function automatic int seg_field(int segment, int field);
    return int'(seg_mem[1 + segment * FIELDS + field]);
  endfunction

  // clocks: cfg_clk rises on every other core_clk rising edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      core_edges = core_edges + 1;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Expected register state. Counters hold an offset plus the events of every segment sent from a base segment on,
  // so that clears and resets only move the base. No run comes near the 32-bit wrap.

  int counter_base = 0;
  logic [31:0] counter_offset [COUNTERS];
  int status_base = 0;
  logic [2:0] status_offset = '0;
  logic [2:0] irq_enable_shadow = '0;
  longint irq_enable_cycle = 0;

  // stream control, written by the test sequence only
  int send_limit = 0;
  int valid_percent = 100;
  int page_ready_percent = 100;
  int rec_ready_percent = 100;
  bit sender_hold = 1'b0;
  bit restart_request = 1'b0;
  int restart_segment = 0;
  bit expect_first_accept = 1'b0;

  // stream state, written by the core monitor only
  int send_ptr = 0;
  int segments_started = 0;
  int segments_sent = 0;
  int page_ptr = 0;
  int rec_ptr = 0;
  int rec_segment = 0;
  bit restart_ack = 1'b0;

  function automatic logic [31:0] expected_counter(int slot);
    logic [31:0] value;
    value = counter_offset[slot];
    for (int s = counter_base; s < segments_sent; s++) begin
      case (slot)
        0: value = value + 32'(seg_field(s, F_FAILED) == 0);
        1: value = value + 32'(seg_field(s, F_FAILED));
        2: value = value + 32'(seg_field(s, F_COL_CORRECTED));
        3: value = value + 32'(seg_field(s, F_COL_UNCORRECTABLE));
        4: value = value + 32'(seg_field(s, F_SYM_CORRECTED));
        default: if (seg_field(s, F_FAILED) != 0) value = 32'(seg_field(s, F_FAIL_WORD));
      endcase
    end
    return value;
  endfunction

  function automatic logic [2:0] expected_status();
    logic [2:0] value;
    value = status_offset;
    for (int s = status_base; s < segments_sent; s++)
      value = value | 3'(seg_field(s, F_STATUS));
    return value;
  endfunction

  function automatic logic [11:0] counter_address(int slot);
    case (slot)
      0: return REG_SEG_DONE;
      1: return REG_SEG_FAILED;
      2: return REG_COL_CORRECTED;
      3: return REG_COL_UNCORRECTABLE;
      4: return REG_SYM_CORRECTED;
      default: return REG_LAST_FAIL;
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Core side: reset model, stream source, page and record checkers

  // the bench's copy of the core reset synchronizer
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  bit core_in_reset = 1'b0;
  bit core_was_in_reset = 1'b0;
  bit core_checking = 1'b0;
  int core_reset_cycles = 0;

  bit source_stalled = 1'b0;
  logic m_stalled = 1'b0;
  logic [80:0] m_held = '0;
  logic rec_stalled = 1'b0;
  logic [31:0] rec_held = '0;
  int current_segment = 0;

  always @(posedge core_clk) begin
    core_in_reset = !core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    if (core_in_reset || !core_rst_n)
      irq_disturbed = now_cycle();
    if (core_in_reset) begin
      core_checking = 1'b1;
      core_reset_cycles = core_reset_cycles + 1;
    end else begin
      core_reset_cycles = 0;
    end

    if (core_checking) begin
      // Outputs in reset. The valids may keep the value they had for the first cycle of the reset, because they
      // come from registers that the synchronized reset clears on its first edge.
      if (core_in_reset) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready not low while the core domain is in reset");
        if (core_reset_cycles >= 2 && m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid not low while the core domain is in reset");
        if (core_reset_cycles >= 2 && rec_valid !== 1'b0)
          fail("rec_valid not low while the core domain is in reset");
      end else begin
        if ($isunknown({s_axis_tready, m_axis_tvalid, rec_valid}))
          fail("unknown stream control output");
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
          fail("unknown page output payload");
        if (rec_valid === 1'b1 && $isunknown(rec_data))
          fail("unknown record payload");
      end

      // first cycle after the domain leaves reset
      if (core_was_in_reset && !core_in_reset && expect_first_accept && s_axis_tvalid) begin
        if (s_axis_tready !== 1'b1)
          fail("descriptor offered during reset not accepted in the first cycle after it");
      end

      // Outputs out of reset: they hold while stalled, and each transfer is the next one due. In the first cycle of a
      // reset the valids may still be high, and nothing is taken then.
      if (!core_in_reset) begin
        if (m_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== m_held))
          fail("page output changed while stalled");
        if (rec_stalled && (rec_valid !== 1'b1 || rec_data !== rec_held))
          fail("record changed while stalled");

        // page output
        if (m_axis_tvalid === 1'b1 && page_ptr >= seg_page_start[segments_started])
          fail($sformatf("m_axis_tvalid with no page beat due (beat %0d)", page_ptr));
        else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
          if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== page_mem[1 + page_ptr][80:0])
            fail($sformatf("page beat %0d: got last %b user %h data %h, expected last %b user %h data %h", page_ptr,
                           m_axis_tlast, m_axis_tuser, m_axis_tdata, page_mem[1 + page_ptr][80],
                           page_mem[1 + page_ptr][79:64], page_mem[1 + page_ptr][63:0]));
          page_ptr = page_ptr + 1;
        end

        // records
        if (rec_valid === 1'b1 && rec_ptr >= seg_rec_start[segments_started])
          fail($sformatf("rec_valid with no record due (record %0d, data %h)", rec_ptr, rec_data));
        else if (rec_valid === 1'b1 && rec_ready) begin
          while (rec_ptr >= seg_rec_start[rec_segment + 1])
            rec_segment = rec_segment + 1;
          if (rec_data[24] == 1'b0 && int'(rec_data[4:0]) >= seg_field(rec_segment, F_N))
            fail($sformatf("record %h names page %0d, at or above n = %0d", rec_data, rec_data[4:0],
                           seg_field(rec_segment, F_N)));
          if (rec_data !== rec_mem[1 + rec_ptr])
            fail($sformatf("record %0d: got %h, expected %h", rec_ptr, rec_data, rec_mem[1 + rec_ptr]));
          rec_time[rec_ptr] = now_cycle();
          rec_ptr = rec_ptr + 1;
        end
      end
    end

    m_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
    m_held = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    rec_stalled = rec_valid === 1'b1 && !rec_ready;
    rec_held = rec_data;
    core_was_in_reset = core_in_reset;

    // stream source bookkeeping
    source_stalled = 1'b0;
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (send_ptr == seg_first[segments_started]) begin
        desc_time[segments_started] = now_cycle();
        segments_started = segments_started + 1;
      end
      if (send_ptr == seg_first[segments_sent + 1] - 1)
        segments_sent = segments_sent + 1;
      send_ptr = send_ptr + 1;
    end else if (s_axis_tvalid) begin
      source_stalled = 1'b1;
      if (!core_in_reset)
        stall_cycles[current_segment] = stall_cycles[current_segment] + 1;
    end
    if (restart_request != restart_ack) begin
      restart_ack = restart_request;
      send_ptr = seg_first[restart_segment];
      segments_started = restart_segment;
      segments_sent = restart_segment;
      page_ptr = seg_page_start[restart_segment];
      rec_ptr = seg_rec_start[restart_segment];
      rec_segment = restart_segment;
      source_stalled = 1'b0;
    end
  end

  // Every input changes on the falling edge of core_clk, half a cycle away from any rising edge that samples it.
  always @(negedge core_clk) begin
    if (!source_stalled) begin
      if (send_ptr < send_limit && !sender_hold && chance(valid_percent)) begin
        s_axis_tvalid = 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} = in_mem[1 + send_ptr][136:0];
        while (send_ptr >= seg_first[current_segment + 1])
          current_segment = current_segment + 1;
        while (send_ptr < seg_first[current_segment])
          current_segment = current_segment - 1;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = {random32(), random32(), random32(), random32()};
        s_axis_tuser = 8'(random32());
        s_axis_tlast = 1'(random32());
      end
    end
    m_axis_tready = chance(page_ready_percent);
    rec_ready = chance(rec_ready_percent);
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Configuration side: reset model, AXI4-Lite rules, irq

  logic cfg_sync1 = 1'b1;
  logic cfg_sync2 = 1'b1;
  bit cfg_in_reset = 1'b0;
  bit cfg_checking = 1'b0;
  int cfg_reset_cycles = 0;
  int writes_open = 0;
  int aw_taken = 0;
  int w_taken = 0;
  int reads_open = 0;
  logic b_stalled = 1'b0;
  logic r_stalled = 1'b0;
  logic [33:0] r_held = '0;

  // irq against IRQ_STATUS reads: status bits only rise between clears and resets
  localparam int IRQ_HISTORY = 64;
  logic irq_after [IRQ_HISTORY];
  longint irq_disturbed = 0;
  bit status_read_open = 1'b0;
  longint status_read_at = 0;
  bit status_check_due = 1'b0;
  longint status_check_at = 0;
  logic [2:0] status_check_value = '0;

  always @(posedge cfg_clk) begin
    cfg_in_reset = !cfg_sync2;
    cfg_sync2 = cfg_sync1;
    cfg_sync1 = cfg_rst_n;
    if (cfg_in_reset) begin
      cfg_checking = 1'b1;
      cfg_reset_cycles = cfg_reset_cycles + 1;
    end else begin
      cfg_reset_cycles = 0;
    end

    if (cfg_in_reset || !cfg_rst_n) begin
      irq_disturbed = now_cycle();
      status_read_open = 1'b0;
      status_check_due = 1'b0;
    end

    if (cfg_checking && cfg_in_reset) begin
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail("AXI4-Lite ready or valid not low while the configuration domain is in reset");
      if (cfg_reset_cycles >= 2 && irq !== 1'b0)
        fail("irq not low while the configuration domain is in reset");
      aw_taken = 0;
      w_taken = 0;
      writes_open = 0;
      reads_open = 0;
    end else if (cfg_checking) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        fail("unknown AXI4-Lite control output or irq");
      if (s_axil_bvalid === 1'b1 && (s_axil_bresp !== 2'b00))
        fail("write response not OKAY");
      if (s_axil_rvalid === 1'b1 && (s_axil_rresp !== 2'b00 || $isunknown(s_axil_rdata)))
        fail("read response not OKAY, or unknown read data");
      if (b_stalled && s_axil_bvalid !== 1'b1)
        fail("bvalid fell before bready");
      if (r_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held))
        fail("read response changed before rready");
      if (s_axil_bvalid === 1'b1 && writes_open == 0)
        fail("bvalid with no write open");
      if (s_axil_rvalid === 1'b1 && reads_open == 0)
        fail("rvalid with no read open");

      // irq stays low while no cause is enabled, and in a long core reset
      if (irq === 1'b1 && irq_enable_shadow == 3'b0 && now_cycle() > irq_enable_cycle + 10)
        fail("irq high with every cause disabled");
      if (irq === 1'b1 && core_reset_cycles >= 6)
        fail("irq high during a core reset");

      // A read of IRQ_STATUS taken at cycle c returns the status after cycle c - 1. With an enabled cause in it, irq
      // must be high after the configuration edge at c + 2. With none, it must have been low after the edge at c - 2,
      // since the status only grew. Neither applies near a clear, an enable write or a reset.
      irq_after[(now_cycle() - 2) % IRQ_HISTORY] = irq;
      if (status_check_due && now_cycle() >= status_check_at + 4) begin
        status_check_due = 1'b0;
        if (|(status_check_value & irq_enable_shadow) && irq_disturbed < status_check_at - 8
            && irq_after[(status_check_at + 2) % IRQ_HISTORY] !== 1'b1)
          fail($sformatf("irq low 3 cycles after IRQ_STATUS read %b with enable %b", status_check_value,
                         irq_enable_shadow));
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1 && (s_axil_araddr & 12'hFFC) == REG_IRQ_STATUS) begin
        status_read_open = 1'b1;
        status_read_at = now_cycle();
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready && status_read_open) begin
        status_read_open = 1'b0;
        if (!(|(s_axil_rdata[2:0] & irq_enable_shadow)) && irq_disturbed < status_read_at - 10
            && irq_after[(status_read_at - 2) % IRQ_HISTORY] !== 1'b0)
          fail($sformatf("irq high 2 cycles before IRQ_STATUS read %b with enable %b", s_axil_rdata[2:0],
                         irq_enable_shadow));
        status_check_due = 1'b1;
        status_check_at = status_read_at;
        status_check_value = s_axil_rdata[2:0];
      end

      // channel bookkeeping
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_taken = aw_taken + 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_taken = w_taken + 1;
      if (aw_taken > 0 && w_taken > 0) begin
        aw_taken = aw_taken - 1;
        w_taken = w_taken - 1;
        writes_open = writes_open + 1;
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready)
        writes_open = writes_open - 1;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        reads_open = reads_open + 1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready)
        reads_open = reads_open - 1;
    end
    b_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready && !cfg_in_reset;
    r_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready && !cfg_in_reset;
    r_held = {s_axil_rresp, s_axil_rdata};
  end

  // ---------------------------------------------------------------------------------------------------------------
  // AXI4-Lite master. Every access ends early, with done clear, when the configuration domain enters reset.

  bit axil_random = 1'b0;
  int aw_delay = 0;
  int w_delay = 0;
  bit write_handshake = 1'b0;
  longint write_cycle = 0;
  longint read_cycle = 0;
  bit access_done = 1'b0;

  function automatic bit cfg_reset_seen();
    return cfg_rst_n !== 1'b1;
  endfunction

  // Accesses drive on falling core_clk edges and sample on rising cfg_clk edges.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    aw_wait = axil_random ? random_below(4) : aw_delay;
    w_wait = axil_random ? random_below(4) : w_delay;
    aw_done = 1'b0;
    w_done = 1'b0;
    write_handshake = 1'b0;
    access_done = 1'b0;
    @(negedge core_clk);
    forever begin
      s_axil_awvalid = !aw_done && aw_wait == 0;
      s_axil_awaddr = s_axil_awvalid ? address : 12'(random32());
      s_axil_wvalid = !w_done && w_wait == 0;
      s_axil_wdata = s_axil_wvalid ? data : random32();
      s_axil_wstrb = s_axil_wvalid ? strobe : 4'(random32());
      s_axil_bready = axil_random ? chance(60) : 1'b1;
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1'b1;
      if (aw_wait > 0)
        aw_wait = aw_wait - 1;
      if (w_wait > 0)
        w_wait = w_wait - 1;
      if (aw_done && w_done && !write_handshake) begin
        write_handshake = 1'b1;
        write_cycle = now_cycle();
        if ((address & 12'hFFC) == REG_IRQ_ENABLE && strobe[0]) begin
          irq_enable_shadow = data[2:0];
          irq_enable_cycle = now_cycle();
        end
        if (((address & 12'hFFC) == REG_IRQ_ENABLE || (address & 12'hFFC) == REG_IRQ_STATUS) && strobe[0])
          irq_disturbed = now_cycle();
      end
      if (cfg_reset_seen())
        break;
      if (write_handshake && s_axil_bvalid === 1'b1 && s_axil_bready) begin
        access_done = 1'b1;
        break;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int ar_wait;
    bit ar_done;
    ar_wait = axil_random ? random_below(4) : 0;
    ar_done = 1'b0;
    access_done = 1'b0;
    data = 'x;
    @(negedge core_clk);
    forever begin
      s_axil_arvalid = !ar_done && ar_wait == 0;
      s_axil_araddr = s_axil_arvalid ? address : 12'(random32());
      s_axil_rready = axil_random ? chance(60) : 1'b1;
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        ar_done = 1'b1;
        read_cycle = now_cycle();
      end
      if (cfg_reset_seen())
        break;
      if (ar_wait > 0)
        ar_wait = ar_wait - 1;
      if (ar_done && s_axil_rvalid === 1'b1 && s_axil_rready) begin
        data = s_axil_rdata;
        access_done = 1'b1;
        break;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  task automatic write_enable(input logic [2:0] value);
    axil_write(REG_IRQ_ENABLE, {29'b0, value}, 4'b0001);
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Sequence helpers

  // The sequence steps on falling edges, so that it reads the monitors' state after each rising edge.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // count rising cfg_clk edges, and stop on the falling core_clk edge after the last
  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  // offer segments up to and including last
  task automatic send_through(input int last);
    send_limit = seg_first[last + 1];
  endtask

  function automatic bit outputs_complete();
    return send_ptr == send_limit && segments_sent == segments_started
           && page_ptr == seg_page_start[segments_sent] && rec_ptr == seg_rec_start[segments_sent];
  endfunction

  // wait for every segment offered to be taken, to give all its outputs and to be counted, then check registers
  task automatic settle(input string where);
    longint start;
    logic [31:0] done_count;
    logic [31:0] fail_count;
    start = now_cycle();
    while (!outputs_complete()) begin
      @(negedge core_clk);
      if (now_cycle() - start > 150000) begin
        fail($sformatf("%s: outputs incomplete (beat %0d of %0d, page beat %0d of %0d, record %0d of %0d)", where,
                       send_ptr, send_limit, page_ptr, seg_page_start[segments_sent], rec_ptr,
                       seg_rec_start[segments_sent]));
        return;
      end
    end
    forever begin
      axil_read(REG_SEG_DONE, done_count);
      axil_read(REG_SEG_FAILED, fail_count);
      if (done_count + fail_count == expected_counter(0) + expected_counter(1))
        break;
      if (now_cycle() - start > 150000) begin
        fail($sformatf("%s: %0d segments counted, %0d expected", where, done_count + fail_count,
                       expected_counter(0) + expected_counter(1)));
        break;
      end
      cfg_cycles(8);
    end
    check_registers(where);
  endtask

  task automatic check_registers(input string where);
    for (int slot = 0; slot < COUNTERS; slot++)
      expect_read(counter_address(slot), expected_counter(slot), where);
    expect_read(REG_IRQ_STATUS, {29'b0, expected_status()}, where);
    cfg_cycles(3);
    if (irq !== |(expected_status() & irq_enable_shadow))
      fail($sformatf("%s: irq %b with status %b and enable %b", where, irq, expected_status(), irq_enable_shadow));
  endtask

  // take the registers as read from here on (after a clear or reset whose timing the bench cannot know)
  task automatic rebase_counters(input logic [31:0] values [COUNTERS]);
    counter_offset = values;
    counter_base = segments_sent;
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int slot = 0; slot < COUNTERS; slot++)
      axil_read(counter_address(slot), values[slot]);
  endtask

  task automatic zero_expectations();
    for (int slot = 0; slot < COUNTERS; slot++)
      counter_offset[slot] = '0;
    counter_base = segments_sent;
    status_offset = '0;
    status_base = segments_sent;
  endtask

  // wait until beat index beat of the stream has been taken
  task automatic wait_beat(input int beat);
    while (send_ptr < beat)
      @(negedge core_clk);
  endtask

  task automatic wait_record(input int record);
    longint start;
    start = now_cycle();
    while (rec_ptr < record && now_cycle() - start < 150000)
      @(negedge core_clk);
    if (rec_ptr < record)
      fail($sformatf("record %0d never came", record));
  endtask

  // Pull core_rst_n low for low_cycles rising edges. Once the domain is in reset, and not before, the source moves
  // to a segment and offers its descriptor, which must be taken in the first cycle after the reset: moving it
  // earlier would let the block take the descriptor in the two cycles before its reset and lose it.
  task automatic core_reset_restart(input int low_cycles, input int segment);
    int count;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sender_hold = 1'b1;
    count = 0;
    while (!core_in_reset) begin
      @(negedge core_clk);
      count = count + 1;
    end
    if (segment >= 0) begin
      restart_segment = segment;
      restart_request = !restart_request;
      expect_first_accept = 1'b1;
    end
    sender_hold = 1'b0;
    while (count < low_cycles || restart_ack != restart_request) begin
      @(negedge core_clk);
      count = count + 1;
    end
    zero_expectations();
    core_rst_n = 1'b1;
  endtask

  // pull cfg_rst_n low for low_cycles cfg_clk edges, then wait so that the next access comes in the first cycle
  // after the domain leaves reset
  task automatic cfg_reset(input int low_cycles);
    cfg_cycles(1);
    cfg_rst_n = 1'b0;
    cfg_cycles(low_cycles);
    cfg_rst_n = 1'b1;
    irq_enable_shadow = 3'b000;
    cfg_cycles(2);
  endtask

  function automatic logic [31:0] final_counter(int slot);
    logic [31:0] value;
    value = counter_offset[slot];
    for (int s = counter_base; s < seg_count; s++) begin
      case (slot)
        0: value = value + 32'(seg_field(s, F_FAILED) == 0);
        1: value = value + 32'(seg_field(s, F_FAILED));
        2: value = value + 32'(seg_field(s, F_COL_CORRECTED));
        3: value = value + 32'(seg_field(s, F_COL_UNCORRECTABLE));
        default: value = value + 32'(seg_field(s, F_SYM_CORRECTED));
      endcase
    end
    return value;
  endfunction

  // mean per segment of data beats plus stall cycles, rounded up, over segments first to last
  function automatic longint segment_cycles(int first, int last);
    longint total;
    int span;
    total = 0;
    for (int s = first; s <= last; s++)
      total = total + longint'(seg_field(s, F_BEATS)) - 1 + stall_cycles[s];
    span = last - first;
    return (total + longint'(span)) / (longint'(span) + 1);
  endfunction

  function automatic longint interface_cycles(int first, int last);
    int span;
    span = last - first;
    return (desc_time[last] - desc_time[first] + longint'(span) / 2) / longint'(span);
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Runs

  task automatic run_stream(input string figure, input longint limit_check);
    longint cycles;
    send_through(seg_count - 1);
    settle(test_name);
    cycles = segment_cycles(0, seg_count - 1);
    $display("FIGURE %s %0d", figure, cycles);
    if (figure == "segment_cycles")
      $display("FIGURE interface_cycles %0d", interface_cycles(0, seg_count - 1));
    if (limit_check > 0 && cycles > limit_check)
      fail($sformatf("%s %0d above %0d", figure, cycles, limit_check));
    if (limit_check < 0 && cycles <= -limit_check)
      fail($sformatf("%s %0d not above %0d under back-pressure", figure, cycles, -limit_check));
  endtask

  task automatic run_workload();
    write_enable(3'b111);
    run_stream("segment_cycles", 0);
  endtask

  task automatic run_records();
    write_enable(3'b010);
    run_stream("records_segment_cycles", 4096);
  endtask

  task automatic run_backpressure();
    write_enable(3'b001);
    page_ready_percent = 15;
    rec_ready_percent = 30;
    run_stream("backpressure_segment_cycles", -4096);
  endtask

  task automatic run_decode();
    write_enable(3'b110);
    send_through(seg_count / 2);
    settle("decode, first half");
    valid_percent = 90;
    send_through(seg_count - 1);
    settle("decode");
  endtask

  task automatic run_range();
    write_enable(3'b111);
    send_through(seg_count - 1);
    settle("range");
  endtask

  // events: segments 0 to 6 of tests/cases/events
  task automatic run_events();
    logic [31:0] values [COUNTERS];
    logic [31:0] value;
    int polls;
    write_enable(3'b010);

    // uncorrectable columns back to back, in every lane
    send_through(0);
    settle("events, back-to-back columns");

    // counter clear between two blocks of events
    send_through(1);
    wait_record(seg_rec_start[1] + seg_field(1, F_RECORDS) / 2);
    axil_write(REG_COMMAND, 32'h1, 4'hF);
    cfg_cycles(4);
    expect_read(REG_COL_UNCORRECTABLE, 32'h0, "events, counter read after a clear between events");
    expect_read(REG_SEG_DONE, 32'h0, "events, counter read after a clear between events");
    for (int slot = 0; slot < COUNTERS; slot++)
      values[slot] = '0;
    values[0] = 32'd1;
    values[3] = 32'(seg_field(1, F_COL_UNCORRECTABLE) / 2);
    wait (segments_sent == 2);
    rebase_counters(values);
    settle("events, clear between events");

    // status clear between two blocks of events
    send_through(2);
    wait_record(seg_rec_start[2] + seg_field(2, F_RECORDS) / 2);
    axil_write(REG_IRQ_STATUS, 32'h7, 4'h1);
    cfg_cycles(4);
    expect_read(REG_IRQ_STATUS, 32'h0, "events, status read after a clear between events");
    cfg_cycles(2);
    if (irq !== 1'b0)
      fail("irq still high after the status clear");

    // reads back to back until the second block sets the cause again, for the monitor's irq checks
    polls = 0;
    do begin
      axil_read(REG_IRQ_STATUS, value);
      polls = polls + 1;
    end while (value[1] !== 1'b1 && polls < 1000);
    if (value[1] !== 1'b1)
      fail("events: the second block of events did not set the uncorrectable cause");
    wait (segments_sent == 3);
    status_offset = 3'b011;
    status_base = 3;
    settle("events, status clear between events");

    clear_meeting_events(3);
    check_registers("events, clear meeting events");

    // status clear meeting events: later events set the bit again
    send_through(4);
    wait_record(seg_rec_start[4] + 100);
    axil_write(REG_IRQ_STATUS, 32'h2, 4'h1);
    wait (segments_sent == 5);
    status_offset = 3'b011;
    status_base = 5;
    settle("events, status clear meeting events");

    // the same clear meeting the events a core cycle later in their stream
    sender_hold = 1'b1;
    send_through(5);
    @(posedge core_clk);
    while ((now_cycle() + 1) % 2 == desc_time[3] % 2)
      @(posedge core_clk);
    sender_hold = 1'b0;
    clear_meeting_events(5);
    if (desc_time[5] % 2 == desc_time[3] % 2)
      fail("events: the second clear met the events at the same phase as the first");
    check_registers("events, clear meeting events a cycle later");

    send_through(6);
    settle("events, last segment");
  endtask

  // A counter clear meeting a stream of events, one uncorrectable column in two. The count must be that of the
  // records that came out after the clear, allowing for the 1 to 3 cycle transfer and a record path of at most 32
  // cycles. A clear that acts on two consecutive core edges looks the same at the ports as one a cycle later, so no
  // run can tell it apart.
  task automatic clear_meeting_events(input int segment);
    logic [31:0] values [COUNTERS];
    longint handshake;
    int after_early;
    int after_late;
    send_through(segment);
    wait_record(seg_rec_start[segment] + 100);
    axil_write(REG_COMMAND, 32'h1, 4'hF);
    handshake = write_cycle;
    settle_outputs();
    cfg_cycles(40);
    read_counters(values);
    after_early = 0;
    after_late = 0;
    for (int r = seg_rec_start[segment]; r < seg_rec_start[segment + 1]; r++) begin
      if (rec_time[r] >= handshake)
        after_early = after_early + 1;
      if (rec_time[r] >= handshake + 3 + 32)
        after_late = after_late + 1;
    end
    $display("events: clear at cycle %0d, COL_UNCORRECTABLE %0d, records after it %0d, 35 cycles later %0d",
             handshake, values[3], after_early, after_late);
    if (values[3] > 32'(after_early) || values[3] < 32'(after_late))
      fail($sformatf("COL_UNCORRECTABLE %0d after a clear meeting events, expected %0d to %0d", values[3],
                     after_late, after_early));
    if (values[0] != 1 || values[1] != 0 || values[2] != 0 || values[4] != 0 || values[5] != 0)
      fail("other counters wrong after a clear meeting events");
    rebase_counters(values);
  endtask

  task automatic settle_outputs();
    longint start;
    start = now_cycle();
    while (!outputs_complete() && now_cycle() - start < 150000)
      @(negedge core_clk);
    if (!outputs_complete())
      fail("outputs incomplete");
  endtask

  // errors: each failed segment (odd index) and the good one after it go back to back, then registers are checked
  task automatic run_errors();
    write_enable(3'b100);
    for (int s = 0; s < seg_count; s++) begin
      send_through(s);
      if (s % 2 == 0 || s == seg_count - 1)
        settle($sformatf("errors, segment %0d", s));
    end
  endtask

  // resets: segments 0 to 54 of tests/cases/resets, then three rounds of one probe for each context
  task automatic wait_core_out_of_reset();
    while (core_in_reset || !core_rst_n)
      @(negedge core_clk);
    core_cycles(1);
  endtask

  task automatic run_resets();
    logic [31:0] counts_before [COUNTERS];
    logic [31:0] counts_after [COUNTERS];
    logic [31:0] value;
    logic [2:0] status_before;
    bit cleared;
    bit kept;
    longint start;
    int latency;
    write_enable(3'b111);

    // core reset in mid-traffic, with reads while it lasts
    send_through(1);
    wait_beat(seg_first[1] + 700);
    send_through(3);
    fork
      core_reset_restart(50, 2);
      begin
        core_cycles(4);
        expect_read(REG_SEG_DONE, 32'h0, "resets, counter read during a core reset");
        expect_read(REG_COL_UNCORRECTABLE, 32'h0, "resets, counter read during a core reset");
        expect_read(REG_IRQ_ENABLE, 32'h7, "resets, IRQ_ENABLE kept through a core reset");
      end
    join
    // access in the first configuration cycle after the core domain leaves reset
    core_cycles(2);
    expect_read(REG_SEG_FAILED, 32'h0, "resets, read right after a core reset");
    settle("resets, after a core reset in mid-traffic");
    expect_first_accept = 1'b0;

    // configuration reset in mid-traffic, with a write open
    send_through(5);
    wait_beat(seg_first[4] + 1500);
    cfg_cycles(1);
    aw_delay = 0;
    w_delay = 4;
    fork
      axil_write(REG_IRQ_ENABLE, 32'h2, 4'hF);
      begin
        cfg_cycles(1);
        cfg_reset(6);
      end
    join
    w_delay = 0;
    if (access_done)
      fail("write completed across a configuration reset");
    expect_read(REG_IRQ_ENABLE, 32'h0, "resets, IRQ_ENABLE read right after a configuration reset");
    settle("resets, after a configuration reset in mid-traffic");
    write_enable(3'b111);

    // shortest core reset, alone, in mid-traffic
    send_through(6);
    wait_beat(seg_first[6] + 300);
    send_through(7);
    core_reset_restart(4, 7);
    settle("resets, after the shortest core reset");
    expect_first_accept = 1'b0;

    // shortest configuration reset, alone, in mid-traffic
    send_through(8);
    wait_beat(seg_first[8] + 300);
    cfg_reset(4);
    expect_read(REG_IRQ_ENABLE, 32'h0, "resets, read right after the shortest configuration reset");
    settle("resets, after the shortest configuration reset");
    write_enable(3'b011);

    // both at their shortest, together
    send_through(9);
    wait_beat(seg_first[9] + 500);
    send_through(10);
    fork
      core_reset_restart(4, 10);
      cfg_reset(4);
    join
    expect_read(REG_SEG_DONE, 32'h0, "resets, read right after both resets");
    settle("resets, after both resets");
    expect_first_accept = 1'b0;
    write_enable(3'b111);

    // both, overlapping: configuration first, core released first
    send_through(11);
    wait_beat(seg_first[11] + 500);
    send_through(12);
    fork
      cfg_reset(8);
      begin
        core_cycles(3);
        core_reset_restart(4, 12);
      end
    join
    settle("resets, after overlapping resets");
    expect_first_accept = 1'b0;
    write_enable(3'b111);

    // A reset falling in each cycle from eight before a command's handshake to five after it: the command acts once
    // or not at all. The handshake comes a fixed time after the write starts, measured first.
    cfg_cycles(1);
    start = now_cycle();
    axil_write(REG_IRQ_ENABLE, 32'h7, 4'h1);
    latency = int'(write_cycle - start);
    for (int variant = 0; variant < 3; variant++) begin
      for (int delay = -8; delay < 6; delay++) begin
        int segment;
        segment = 13 + 14 * variant + delay + 8;
        read_counters(counts_before);
        axil_read(REG_IRQ_STATUS, value);
        status_before = value[2:0];
        cfg_cycles(1);
        fork
          begin
            core_cycles(6);
            if (variant == 2)
              axil_write(REG_IRQ_STATUS, 32'h7, 4'hF);
            else
              axil_write(REG_COMMAND, 32'h1, 4'hF);
          end
          begin
            core_cycles(6 + latency + delay);
            if (variant == 1) begin
              core_rst_n = 1'b0;
              core_cycles(4);
              core_rst_n = 1'b1;
            end else begin
              cfg_rst_n = 1'b0;
              core_cycles(8);
              cfg_rst_n = 1'b1;
            end
          end
        join
        if (variant != 1)
          irq_enable_shadow = 3'b000;
        cfg_cycles(4);
        wait_core_out_of_reset();
        read_counters(counts_after);
        axil_read(REG_IRQ_STATUS, value);
        if (variant == 1) begin
          for (int slot = 0; slot < COUNTERS; slot++)
            if (counts_after[slot] !== 32'h0)
              fail($sformatf("resets: counter %h is %h after a core reset", counter_address(slot), counts_after[slot]));
          if (value !== 32'h0)
            fail("resets: IRQ_STATUS not zero after a core reset");
          zero_expectations();
        end else if (variant == 0) begin
          cleared = 1'b1;
          kept = 1'b1;
          for (int slot = 0; slot < COUNTERS; slot++) begin
            cleared = cleared && counts_after[slot] === 32'h0;
            kept = kept && counts_after[slot] === counts_before[slot];
          end
          if (!cleared && !kept)
            fail($sformatf("resets: counters half cleared by a command cut by a reset %0d cycles in", delay));
          rebase_counters(counts_after);
        end else begin
          if (value[2:0] !== 3'b0 && value[2:0] !== status_before)
            fail($sformatf("resets: IRQ_STATUS %b after a clear cut by a reset, before %b", value[2:0], status_before));
          status_offset = value[2:0];
          status_base = segments_sent;
        end
        if (variant == 1)
          $display("resets: core reset %0d cycles from a COMMAND handshake", delay);
        else if (counts_after[0] === counts_before[0] && (variant == 0 || value[2:0] === status_before))
          $display("resets: configuration reset %0d cycles from the handshake, the command was dropped", delay);
        else
          $display("resets: configuration reset %0d cycles from the handshake, the command acted", delay);
        write_enable(3'b111);
        send_through(segment);
        settle($sformatf("resets, command cut by a reset, variant %0d, delay %0d", variant, delay));
      end
    end

    // every context written and read back, then empty after a core reset
    send_through(seg_count - 65);
    settle("resets, every context written and read back");
    sender_hold = 1'b1;
    send_through(seg_count - 1);
    core_reset_restart(4, seg_count - 64);
    settle("resets, every context empty after a core reset");
    expect_first_accept = 1'b0;
  endtask

  // register access: every register, reserved and unlisted addresses, strobes, channel order, random handshakes
  task automatic run_axil();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] unlisted [10];
    longint read_at;
    longint write_at;
    unlisted = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h0FC, 12'h180, 12'h200, 12'h7FC, 12'hFFC};

    expect_read(REG_ID, ID_VALUE, "axil, ID");
    axil_read(REG_PARAM, value);
`ifdef RSD_LANES
    if (value !== 32'(`RSD_LANES))
      fail($sformatf("PARAM %h, expected %0d lanes", value, `RSD_LANES));
`else
    if (value !== 32'd1 && value !== 32'd2 && value !== 32'd3)
      fail($sformatf("PARAM %h is no lane count", value));
`endif
    expect_read(REG_IRQ_ENABLE, 32'h0, "axil, IRQ_ENABLE reset value");
    expect_read(REG_IRQ_STATUS, 32'h0, "axil, IRQ_STATUS reset value");
    expect_read(REG_COMMAND, 32'h0, "axil, COMMAND reads zero");
    for (int slot = 0; slot < COUNTERS; slot++)
      expect_read(counter_address(slot), 32'h0, "axil, counter reset value");

    // address bits 1:0 are ignored
    expect_read(12'h001, ID_VALUE, "axil, ID at 0x001");
    expect_read(12'h006, 32'(value), "axil, PARAM at 0x006");
    expect_read(12'h003, ID_VALUE, "axil, ID at 0x003");

    // reserved window and unlisted addresses read zero and ignore writes
    for (int a = 'h100; a < 'h180; a = a + 4) begin
      axil_write(12'(a), 32'hFFFF_FFFF, 4'hF);
      expect_read(12'(a), 32'h0, "axil, reserved window");
    end
    foreach (unlisted[i]) begin
      axil_write(unlisted[i], random32(), 4'hF);
      expect_read(unlisted[i], 32'h0, "axil, unlisted address");
    end
    axil_write(REG_ID, 32'h0, 4'hF);
    axil_write(REG_PARAM, 32'h0, 4'hF);
    expect_read(REG_ID, ID_VALUE, "axil, ID after a write");
    expect_read(REG_PARAM, value, "axil, PARAM after a write");
    expect_read(REG_IRQ_ENABLE, 32'h0, "axil, IRQ_ENABLE untouched by other writes");

    // strobes
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h0);
    expect_read(REG_IRQ_ENABLE, 32'h0, "axil, IRQ_ENABLE with no strobe");
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
    expect_read(REG_IRQ_ENABLE, 32'h0, "axil, IRQ_ENABLE with upper strobes");
    axil_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    expect_read(REG_IRQ_ENABLE, 32'h7, "axil, IRQ_ENABLE with strobe 0");
    axil_write(12'h00B, 32'h0000_0005, 4'h1);
    expect_read(REG_IRQ_ENABLE, 32'h5, "axil, IRQ_ENABLE written at 0x00B");

    // AW and W in either order
    for (int order = 0; order < 6; order++) begin
      int delays [6][2];
      delays = '{'{0, 0}, '{0, 3}, '{3, 0}, '{1, 2}, '{5, 1}, '{0, 1}};
      aw_delay = delays[order][0];
      w_delay = delays[order][1];
      axil_write(REG_IRQ_ENABLE, 32'(order), 4'h1);
      aw_delay = 0;
      w_delay = 0;
      expect_read(REG_IRQ_ENABLE, 32'(order), "axil, write with AW and W apart");
    end
    write_enable(3'b000);

    // status and counters from one segment, with no cause enabled; it is not done while its records wait
    rec_ready_percent = 0;
    send_through(0);
    core_cycles(4000);
    expect_read(REG_SEG_DONE, 32'h0, "axil, segment done before its records were taken");
    axil_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail("axil: segment done interrupt cause set before the records were taken");
    rec_ready_percent = 100;
    settle("axil, one segment");
    if (irq !== 1'b0)
      fail("irq high with no cause enabled");
    write_enable(3'b100);
    cfg_cycles(3);
    if (irq !== 1'b0)
      fail("irq high for a cause that is not set");
    write_enable(3'b010);
    cfg_cycles(3);
    if (irq !== 1'b1)
      fail("irq low with an enabled cause set");

    // IRQ_STATUS write one to clear, by byte
    axil_write(REG_IRQ_STATUS, 32'h7, 4'hE);
    expect_read(REG_IRQ_STATUS, 32'h3, "axil, IRQ_STATUS clear without strobe");
    axil_write(REG_IRQ_STATUS, 32'h1, 4'h1);
    expect_read(REG_IRQ_STATUS, 32'h2, "axil, IRQ_STATUS bit 0 cleared");
    if (irq !== 1'b1)
      fail("irq fell while its cause is still set");
    // the clear reaches the core within three cycles and irq follows within three more
    axil_write(REG_IRQ_STATUS, 32'hFFFF_FFFA, 4'hF);
    while (now_cycle() < write_cycle + 6)
      @(negedge core_clk);
    if (irq !== 1'b0)
      fail("irq high 6 cycles after its cause was cleared");
    expect_read(REG_IRQ_STATUS, 32'h0, "axil, IRQ_STATUS bit 1 cleared");
    status_offset = 3'b0;
    status_base = segments_sent;

    // COMMAND acts on bit 0 of byte 0 only
    axil_write(REG_COMMAND, 32'h1, 4'h0);
    axil_write(REG_COMMAND, 32'hFFFF_FFFE, 4'hF);
    cfg_cycles(3);
    check_registers("axil, COMMAND without bit 0");
    axil_write(REG_COMMAND, 32'h1, 4'h1);
    cfg_cycles(3);
    for (int slot = 0; slot < COUNTERS; slot++)
      counter_offset[slot] = '0;
    counter_base = segments_sent;
    check_registers("axil, COMMAND clear");
    expect_read(REG_COMMAND, 32'h0, "axil, COMMAND reads zero after a write");

    // a read and a write of one register at once
    write_enable(3'b001);
    for (int trial = 0; trial < 4; trial++) begin
      old_value = {29'b0, irq_enable_shadow};
      fork
        begin
          cfg_cycles(trial == 3 ? 2 : 1);
          axil_write(REG_IRQ_ENABLE, {29'b0, 3'(trial + 2)}, 4'h1);
          write_at = write_cycle;
        end
        begin
          cfg_cycles(trial == 3 ? 1 : 1 + trial);
          axil_read(REG_IRQ_ENABLE, value);
          read_at = read_cycle;
        end
      join
      $display("axil: IRQ_ENABLE read taken at cycle %0d returned %h, write of %h taken at cycle %0d", read_at, value,
               trial + 2, write_at);
      if (read_at <= write_at && value !== old_value)
        fail($sformatf("axil: read at cycle %0d returned %h, a write at cycle %0d changed it from %h", read_at, value,
                       write_at, old_value));
      if (read_at > write_at + 2 && value !== {29'b0, 3'(trial + 2)})
        fail($sformatf("axil: read at cycle %0d returned %h after a write at cycle %0d", read_at, value, write_at));
    end

    // random handshakes
    axil_random = 1'b1;
    for (int i = 0; i < 40; i++) begin
      if (chance(50)) begin
        axil_write(REG_IRQ_ENABLE, random32(), 4'(random_below(16)));
      end else begin
        axil_read(REG_IRQ_ENABLE, value);
        if (value !== {29'b0, irq_enable_shadow})
          fail($sformatf("axil: IRQ_ENABLE read %h, expected %h", value, irq_enable_shadow));
      end
    end
    expect_read(REG_ID, ID_VALUE, "axil, ID with random handshakes");
    axil_random = 1'b0;
  endtask

  // random: random segments and random handshakes everywhere, counters and status read while they change
  task automatic run_random();
    logic [31:0] last_seen [COUNTERS];
    logic [31:0] value;
    logic [2:0] status_seen;
    logic [2:0] status_final;
    int slot;
    valid_percent = 70;
    page_ready_percent = 60;
    rec_ready_percent = 65;
    axil_random = 1'b1;
    for (int i = 0; i < COUNTERS; i++)
      last_seen[i] = '0;
    status_seen = '0;
    status_final = status_offset;
    for (int s = status_base; s < seg_count; s++)
      status_final = status_final | 3'(seg_field(s, F_STATUS));
    write_enable(3'(random32()));
    send_through(seg_count - 1);
    while (!outputs_complete()) begin
      slot = random_below(COUNTERS);
      if (slot == COUNTERS - 1) begin
        axil_read(REG_IRQ_STATUS, value);
        if ((value[2:0] & status_seen) != status_seen || (value[2:0] & ~status_final) != 3'b0 || value[31:3] != 0)
          fail($sformatf("random: IRQ_STATUS read %h, earlier %b, at the end %b", value, status_seen, status_final));
        status_seen = value[2:0];
      end else begin
        axil_read(counter_address(slot), value);
        if (value < last_seen[slot] || value > final_counter(slot))
          fail($sformatf("random: counter %h read %0d, earlier %0d", counter_address(slot), value,
                         last_seen[slot]));
        last_seen[slot] = value;
      end
      if (chance(10))
        write_enable(3'(random32()));
      cfg_cycles(random_below(20));
    end
    settle("random");
    axil_random = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // Main sequence

  task automatic load_case();
    string prefix;
    prefix = {"tests/cases/", case_name};
    $readmemh({prefix, ".in.hex"}, in_mem);
    $readmemh({prefix, ".page.hex"}, page_mem);
    $readmemh({prefix, ".rec.hex"}, rec_mem);
    $readmemh({prefix, ".seg.hex"}, seg_mem);
    beat_count = int'(in_mem[0][31:0]);
    page_count = int'(page_mem[0][31:0]);
    rec_count = int'(rec_mem[0]);
    seg_count = int'(seg_mem[0]);
    if (seg_count <= 0 || seg_count > MAX_SEGMENTS || beat_count <= 0 || beat_count >= MAX_BEATS)
      fail($sformatf("case %s could not be read", case_name));
    seg_first[0] = 0;
    seg_page_start[0] = 0;
    seg_rec_start[0] = 0;
    for (int s = 0; s < seg_count; s++) begin
      seg_first[s + 1] = seg_first[s] + seg_field(s, F_BEATS);
      seg_page_start[s + 1] = seg_page_start[s] + seg_field(s, F_PAGE_BEATS);
      seg_rec_start[s + 1] = seg_rec_start[s] + seg_field(s, F_RECORDS);
      stall_cycles[s] = 0;
      desc_time[s] = 0;
    end
    for (int s = seg_count + 1; s <= MAX_SEGMENTS; s++) begin
      seg_first[s] = seg_first[seg_count];
      seg_page_start[s] = seg_page_start[seg_count];
      seg_rec_start[s] = seg_rec_start[seg_count];
    end
    if (seg_first[seg_count] != beat_count || seg_page_start[seg_count] != page_count
        || seg_rec_start[seg_count] != rec_count)
      fail($sformatf("case %s: segment table does not add up", case_name));
  endtask

  initial begin
    for (int slot = 0; slot < COUNTERS; slot++)
      counter_offset[slot] = '0;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ 32'(test_name.len());
    if ($value$plusargs("short=%d", short_run)) begin
    end
    case (test_name)
      "backpressure": case_name = "workload";
      "random": case_name = $sformatf("random%0d", seed);
      "decode": case_name = short_run != 0 ? "decode_short" : "decode";
      default: case_name = test_name;
    endcase
    case (test_name)
      "workload", "decode", "range", "backpressure", "events", "errors", "resets", "records", "axil", "random": ;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish(0);
      end
    endcase
    load_case();

    // power-on reset, both domains
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_cycles(12);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_cycles(6);

    case (test_name)
      "workload": run_workload();
      "records": run_records();
      "backpressure": run_backpressure();
      "decode": run_decode();
      "range": run_range();
      "events": run_events();
      "errors": run_errors();
      "resets": run_resets();
      "axil": run_axil();
      default: run_random();
    endcase

    // nothing more may come out
    core_cycles(200);
    if (!outputs_complete())
      fail("run ended with outputs outstanding");
    $display("%s: %0d segments, %0d page beats, %0d records checked, %0d cycles", test_name, segments_sent,
             page_ptr, rec_ptr, now_cycle());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish(0);
  end

  initial begin
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    forever begin
      core_cycles(1000);
      if (now_cycle() > watchdog_cycles) begin
        $display("BENCH FAIL: watchdog after %0d cycles", now_cycle());
        $finish(0);
      end
    end
  end

endmodule
