// Segment done against held records of other segments, checked at the ports only

`timescale 1ns / 1ps

module tb_segdone;

  // registers
  localparam logic [11:0] REG_PARAM = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_SEG_DONE = 12'h020;
  localparam logic [11:0] REG_SEG_FAILED = 12'h024;
  localparam logic [11:0] REG_COL_CORRECTED = 12'h028;
  localparam logic [11:0] REG_COL_UNCORRECTABLE = 12'h02C;
  localparam logic [11:0] REG_SYM_CORRECTED = 12'h030;
  localparam logic [11:0] REG_LAST_FAIL = 12'h034;

  // A segment's done and cause 0 come within eight core cycles of its last transfer, and irq follows a status
  // change within three more.
  localparam int DONE_CYCLES = 8;
  localparam int IRQ_CYCLES = 3;
  localparam int WATCHDOG_CYCLES = 250000;
  localparam int LOG_CYCLES = 1 << 18;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  real  period_ns = 1.0;
  int   core_edges = 0;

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

  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [7:0]   s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [31:0]  rec_data;
  logic         rec_valid;
  logic         rec_ready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         irq;
  logic [15:0]  scan_out;

  rsd dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at core cycle %0d: %s", core_edges, message);
  endtask

  // GF(2^8) with polynomial 0x11D, alpha = 2
  int gf_exp [510];
  int gf_log [256];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int alpha_pow(int e);
    return gf_exp[e % 255];
  endfunction

  initial begin
    int x;
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = x << 1;
      if (x & 'h100)
        x = x ^ 'h11D;
    end
  end

  // expected outputs, in the order the block must send them
  logic [31:0] expect_rec [$];
  logic [80:0] expect_beat [$];
  int          rec_total = 0;
  int          beat_total = 0;
  int          want_done = 0;
  int          want_failed = 0;
  int          want_col_corrected = 0;
  int          want_col_uncorrectable = 0;
  int          want_sym_corrected = 0;

  // one segment's stripe, true and received bytes
  int true_byte [32][2048];
  int rx_byte [32][2048];
  int err_value [32][2048];

  // Each column is encoded systematically with g(x) = (x + a)(x + a^2)..(x + a^P). Pages P..n-1
  // carry data and pages 0..P-1 the remainder, so S_j = sum c_p a^(jp) is zero for j = 1..P.
  task automatic encode_column(int n, int parity, int c);
    int gen [5];
    int poly [32];
    int data [32];
    gen = '{1, 0, 0, 0, 0};
    for (int j = 1; j <= parity; j++) begin
      for (int i = parity; i > 0; i--)
        gen[i] = gen[i - 1] ^ mul(gen[i], alpha_pow(j));
      gen[0] = mul(gen[0], alpha_pow(j));
    end
    for (int p = 0; p < 32; p++) begin
      poly[p] = 0;
      data[p] = 0;
    end
    for (int p = parity; p < n; p++) begin
      data[p] = $urandom_range(0, 255);
      poly[p] = data[p];
    end
    for (int k = n - 1; k >= parity; k--) begin
      int lead;
      lead = poly[k];
      if (lead != 0) begin
        for (int i = 0; i <= parity; i++)
          poly[k - parity + i] = poly[k - parity + i] ^ mul(lead, gen[i]);
      end
    end
    for (int p = 0; p < 32; p++)
      true_byte[p][c] = (p < parity) ? poly[p] : data[p];
  endtask

  function automatic int syndrome(int n, int j, int c);
    int s;
    s = 0;
    for (int p = 0; p < n; p++)
      s = s ^ mul(true_byte[p][c], alpha_pow(j * p));
    return s;
  endfunction

  // The bench drives and samples at falling edges, where every output of the block is settled. A
  // handshake seen there takes place on the next rising edge.
  task automatic send_beat(logic [127:0] data, logic [7:0] user, logic last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (!s_axis_tready)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic int ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Data beat number switch_beat of the next segment carries another page index (cause 5). It must lie
  // inside a page, not on its first beat.
  int switch_beat = -1;

  // residual errors of the next segment in consecutive columns from this one, instead of random columns
  int error_column_first = -1;

  // A segment: n pages, P parity, the erased mask, and a number of columns with residual errors,
  // each with errors_per_column errors at random non-erased pages.
  task automatic segment(int n, int parity, logic [31:0] mask, int tag, int ctx, int error_columns,
                         int errors_per_column);
    int f;
    int order [32];
    logic failed;
    f = ones(mask);
    failed = (f > parity) || (switch_beat >= 0);

    for (int c = 0; c < 2048; c++) begin
      encode_column(n, parity, c);
      for (int p = 0; p < 32; p++)
        err_value[p][c] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int j = 1; j <= parity; j++) begin
        if (syndrome(n, j, c) != 0)
          fail($sformatf("bench encoder: column %0d S%0d = %0d", c, j, syndrome(n, j, c)));
      end
    end

    // residual errors, never on an erased page
    for (int k = 0; k < error_columns; k++) begin
      int c;
      int placed;
      // A column is hit once, since more errors than P allows can be miscorrected.
      if (error_column_first >= 0)
        c = error_column_first + k;
      else
        do
          c = $urandom_range(0, 2047);
        while (err_value[0][c] != 0 || err_value[1][c] != 0 || err_value[2][c] != 0 ||
               err_value[3][c] != 0 || err_value[4][c] != 0 || err_value[5][c] != 0);
      placed = 0;
      while (placed < errors_per_column) begin
        int p;
        p = $urandom_range(0, n - 1);
        if (!mask[p] && err_value[p][c] == 0) begin
          err_value[p][c] = $urandom_range(1, 255);
          placed++;
        end
      end
    end

    for (int p = 0; p < 32; p++) begin
      for (int c = 0; c < 2048; c++) begin
        if (mask[p])
          rx_byte[p][c] = $urandom_range(0, 255);
        else
          rx_byte[p][c] = true_byte[p][c] ^ err_value[p][c];
      end
    end

    // expected records and page beats
    if (failed) begin
      expect_rec.push_back({7'(tag), 1'b1, (switch_beat >= 0) ? 8'd5 : 8'd8, 11'd0, 5'd0});
      rec_total++;
      want_failed++;
    end else begin
      logic [7:0] page_out [32][2048];
      want_done++;
      for (int c = 0; c < 2048; c++) begin
        int e;
        e = 0;
        for (int p = 0; p < n; p++)
          if (err_value[p][c] != 0)
            e++;
        if (2 * e + f <= parity) begin
          for (int p = 0; p < n; p++) begin
            if (err_value[p][c] != 0) begin
              expect_rec.push_back({7'(tag), 1'b0, 8'(err_value[p][c]), 11'(c), 5'(p)});
              rec_total++;
            end
            page_out[p][c] = 8'(true_byte[p][c]);
          end
          if (e > 0)
            want_col_corrected++;
          want_sym_corrected += e;
        end else begin
          expect_rec.push_back({7'(tag), 1'b1, 8'd0, 11'(c), 5'd0});
          rec_total++;
          for (int p = 0; p < n; p++)
            page_out[p][c] = 8'd0;
          want_col_uncorrectable++;
        end
      end
      for (int p = 0; p < n; p++) begin
        if (mask[p]) begin
          for (int k = 0; k < 256; k++) begin
            logic [63:0] data;
            for (int i = 0; i < 8; i++)
              data[8 * i +: 8] = page_out[p][8 * k + i];
            expect_beat.push_back({k == 255, 4'd0, 7'(tag), 5'(p), data});
            beat_total++;
          end
        end
      end
    end

    // pages in a shuffled order
    for (int p = 0; p < n; p++)
      order[p] = p;
    for (int p = n - 1; p > 0; p--) begin
      int q;
      int t;
      q = $urandom_range(0, p);
      t = order[p];
      order[p] = order[q];
      order[q] = t;
    end

    @(negedge core_clk);
    send_beat({64'd0, mask, 1'b0, 7'(tag), 5'd0, 3'(parity), 2'd0, 6'(n), 1'b1, 1'b0, 6'(ctx)}, 8'd0, 1'b0);
    for (int i = 0; i < n; i++) begin
      int p;
      p = order[i];
      for (int b = 0; b < 128; b++) begin
        logic [127:0] data;
        for (int k = 0; k < 16; k++)
          data[8 * k +: 8] = 8'(rx_byte[p][16 * b + k]);
        send_beat(data, (128 * i + b == switch_beat) ? 8'(order[(i + 1) % n]) : 8'(p),
                  (i == n - 1) && (b == 127));
      end
    end
    s_axis_tvalid = 1'b0;
    switch_beat = -1;
    error_column_first = -1;
  endtask

  // record port: held by rec_hold, or stopped once rec_stop records have been taken
  logic rec_hold = 1'b1;
  int   rec_stop = -1;

  // transfers and first offers, as the rising edge on which they take place
  int   rec_seen = 0;
  int   beat_seen = 0;
  int   rec_edge [$];
  int   beat_edge [$];
  int   offer_edge [$];
  logic offered = 1'b0;
  logic irq_at [LOG_CYCLES];

  always @(negedge core_clk) begin
    if (core_edges < LOG_CYCLES)
      irq_at[core_edges] = irq;

    if (rec_valid && !offered) begin
      offer_edge.push_back(core_edges);
      offered = 1'b1;
    end

    rec_ready = !rec_hold && !(rec_stop >= 0 && rec_seen >= rec_stop);
    if (rec_valid && rec_ready) begin
      if (expect_rec.size() == 0) begin
        fail($sformatf("record %08h with none expected", rec_data));
      end else begin
        logic [31:0] want;
        want = expect_rec.pop_front();
        if (rec_data !== want)
          fail($sformatf("record %0d: got %08h, want %08h (page %0d column %0d value %02h unc %0d tag %0d)",
                         rec_seen, rec_data, want, want[4:0], want[15:5], want[23:16], want[24], want[31:25]));
      end
      rec_edge.push_back(core_edges + 1);
      rec_seen++;
      offered = 1'b0;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_beat.size() == 0) begin
        fail("page beat with none expected");
      end else begin
        logic [80:0] want;
        want = expect_beat.pop_front();
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== want)
          fail($sformatf("page beat %0d: got %0d %04h %016h, want %0d %04h %016h", beat_seen,
                         m_axis_tlast, m_axis_tuser, m_axis_tdata, want[80], want[79:64], want[63:0]));
      end
      beat_edge.push_back(core_edges + 1);
      beat_seen++;
    end

    if (core_rst_n && core_edges > 16 &&
        ($isunknown(rec_valid) || $isunknown(m_axis_tvalid) || $isunknown(s_axis_tready) || $isunknown(irq)))
      fail("unknown handshake output or irq");
  end

  // register access on cfg_clk
  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!s_axil_arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid)
      @(negedge cfg_clk);
    data = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  // The handshakes are sampled at the core falling edge halfway to the cfg_clk rising edge, which holds at
  // any period.
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    bit aw_hit;
    bit w_hit;
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(negedge core_clk);
      aw_hit = s_axil_awvalid && s_axil_awready;
      w_hit = s_axil_wvalid && s_axil_wready;
      @(negedge cfg_clk);
      if (aw_hit)
        s_axil_awvalid = 1'b0;
      if (w_hit)
        s_axil_wvalid = 1'b0;
    end
    while (!s_axil_bvalid)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  task automatic check_register(string name, logic [11:0] address, int want);
    logic [31:0] got;
    axil_read(address, got);
    if (got !== 32'(want))
      fail($sformatf("%s reads 0x%0h, want 0x%0h", name, got, want));
  endtask

  // Status clear and enable, and the first core cycle from which irq reflects them. The clear reaches the
  // core up to three cycles after the write, and irq follows three cycles after that.
  task automatic irq_setup(logic [31:0] clear, logic [31:0] enable, output int quiet_from);
    axil_write(REG_IRQ_STATUS, clear);
    axil_write(REG_IRQ_ENABLE, enable);
    repeat (2 * IRQ_CYCLES + 2) @(negedge core_clk);
    quiet_from = core_edges;
  endtask

  task automatic wait_cycle(int edge_number);
    while (core_edges < edge_number)
      @(negedge core_clk);
  endtask

  task automatic irq_quiet(int first, int last, string what);
    for (int c = first; c <= last; c++) begin
      if (irq_at[c] !== 1'b0) begin
        fail($sformatf("%s: irq high at core cycle %0d, before the transfer at %0d", what, c, last + 1));
        return;
      end
    end
  endtask

  function automatic int irq_rise(int first);
    for (int c = first; c < core_edges; c++)
      if (irq_at[c] === 1'b1)
        return c;
    return -1;
  endfunction

  task automatic irq_by(int edge_number, string what);
    wait_cycle(edge_number + 1);
    if (irq_at[edge_number] !== 1'b1)
      fail($sformatf("%s: irq low at core cycle %0d", what, edge_number));
  endtask

  // irq with cause 0 alone enabled stays low until the transfer on edge_number and is high eleven cycles later
  task automatic done_after(int edge_number, int quiet_from, string what);
    if (quiet_from >= edge_number)
      fail($sformatf("%s: irq set up at core cycle %0d, after the transfer at %0d", what, quiet_from, edge_number));
    irq_quiet(quiet_from, edge_number - 1, what);
    irq_by(edge_number + DONE_CYCLES + IRQ_CYCLES, what);
    $display("%s: irq %0d core cycles after the transfer", what, irq_rise(edge_number) - edge_number);
  endtask

  task automatic wait_until(ref int count, input int target, input int limit, input string what);
    int start;
    start = core_edges;
    while (count < target && core_edges - start < limit)
      @(negedge core_clk);
    if (count < target)
      fail($sformatf("%s: %0d transfers after %0d cycles, want %0d", what, count, limit, target));
  endtask

  // A segment with neither records nor page beats has no transfer to time its done against.
  task automatic wait_irq(int limit, string what);
    int start;
    start = core_edges;
    while (irq !== 1'b1 && core_edges - start < limit)
      @(negedge core_clk);
    if (irq !== 1'b1)
      fail($sformatf("%s: no irq after %0d cycles", what, limit));
  endtask

  task automatic wait_drained(int limit, string what);
    int start;
    start = core_edges;
    while ((expect_rec.size() != 0 || expect_beat.size() != 0) && core_edges - start < limit)
      @(negedge core_clk);
    if (expect_rec.size() != 0 || expect_beat.size() != 0)
      fail($sformatf("%s: %0d records and %0d page beats never came", what, expect_rec.size(),
                     expect_beat.size()));
    repeat (20) @(negedge core_clk);
  endtask

  int lanes;
  int quiet_from;

  initial begin
    int seed;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // cfg_rst_n must stay low for four cfg_clk cycles
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(negedge core_clk);

    axil_read(REG_PARAM, value);
    lanes = int'(value[1:0]);
`ifdef RSD_LANES
    if (lanes != `RSD_LANES)
      fail($sformatf("PARAM reads %0d lanes, RSD_LANES is %0d", lanes, `RSD_LANES));
`endif

    // failed segment's record held from the start, page segment behind it, once on each parameter copy
    for (int round = 0; round < 2; round++) begin
      int fail_offer;
      int page_last;
      if (round == 0) begin
        quiet_from = core_edges;
      end else begin
        irq_setup(32'h7, 32'h4, quiet_from);
      end
      rec_hold = 1'b1;
      switch_beat = 128 + 40;
      segment(6, 2, 32'h0000_0000, 41 + 2 * round, 20, 0, 0);
      segment(28, 1, 32'h0000_0080, 42 + 2 * round, 21, 0, 0);
      page_last = beat_total;
      if (offer_edge.size() != rec_seen + 1) begin
        fail("failed segment's record not offered by the end of the next segment's input");
      end else begin
        fail_offer = offer_edge[rec_seen];
        if (round == 0) begin
          irq_quiet(quiet_from, core_edges - 1, "IRQ_ENABLE = 0");
        end else begin
          irq_by(fail_offer + IRQ_CYCLES, "cause 2 of a failed segment");
          $display("failed segment: irq %0d core cycles after its record is offered",
                   irq_rise(quiet_from) - fail_offer);
        end
      end
      check_register("SEG_FAILED", REG_SEG_FAILED, want_failed);
      check_register("LAST_FAIL", REG_LAST_FAIL, 32'h0500 + 41 + 2 * round);
      check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h4);
      irq_setup(32'h4, 32'h1, quiet_from);

      wait_until(beat_seen, page_last, 20000, "page beats behind a held failed record");
      done_after(beat_edge[page_last - 1], quiet_from, "page segment behind a held failed record");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
      check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h1);
      rec_hold = 1'b0;
      wait_drained(20000, "held failed record");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
      check_register("SEG_FAILED", REG_SEG_FAILED, want_failed);
    end

    // 4,096 records with the port stopped four before the end, the page segment behind them
    begin
      int page_last;
      int records_last;
      irq_setup(32'h7, 32'h1, quiet_from);
      rec_hold = 1'b0;
      segment(5, 4, 32'h0000_0000, 45, 22, 2048, 2);
      records_last = rec_total;
      rec_stop = rec_total - 4;
      segment(28, 1, 32'h0000_0080, 46, 23, 0, 0);
      page_last = beat_total;
      wait_until(beat_seen, page_last, 20000, "page beats behind four held records");
      done_after(beat_edge[page_last - 1], quiet_from, "page segment behind four held records");
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h1);
      irq_setup(32'h1, 32'h1, quiet_from);
      repeat (300) @(negedge core_clk);
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      rec_stop = -1;
      wait_until(rec_seen, records_last, 2000, "four held records");
      done_after(rec_edge[records_last - 1], quiet_from, "segment with four held records");
      wait_drained(20000, "four held records");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
    end

    // one correction held with the page segment behind it
    begin
      int page_last;
      int records_last;
      irq_setup(32'h7, 32'h1, quiet_from);
      rec_hold = 1'b1;
      segment(5, 2, 32'h0000_0000, 47, 24, 1, 1);
      records_last = rec_total;
      segment(28, 1, 32'h0000_0080, 48, 25, 0, 0);
      page_last = beat_total;
      wait_until(beat_seen, page_last, 20000, "page beats behind one held correction");
      done_after(beat_edge[page_last - 1], quiet_from, "page segment behind one held correction");
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      check_register("COL_CORRECTED", REG_COL_CORRECTED, want_col_corrected);
      check_register("SYM_CORRECTED", REG_SYM_CORRECTED, want_sym_corrected);
      irq_setup(32'h1, 32'h1, quiet_from);
      rec_hold = 1'b0;
      wait_until(rec_seen, records_last, 2000, "one held correction");
      done_after(rec_edge[records_last - 1], quiet_from, "segment with one held correction");
      wait_drained(20000, "one held correction");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
    end

    // An uncorrectable column held in a segment with a page, which goes out, and a segment without
    // outputs behind it. A page segment could not pass here, since the reconstruction buffer stays with
    // the first segment until its records are out. The filler swaps the copies.
    begin
      int records_last;
      int start;
      irq_setup(32'h7, 32'h1, quiet_from);
      segment(5, 2, 32'h0000_0000, 49, 26, 0, 0);
      wait_irq(4000, "filler segment");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
      irq_setup(32'h7, 32'h2, quiet_from);
      rec_hold = 1'b1;
      segment(6, 2, 32'h0000_0004, 50, 27, 1, 1);
      records_last = rec_total;
      segment(5, 2, 32'h0000_0000, 51, 28, 0, 0);
      start = core_edges;
      while (offer_edge.size() < records_last && core_edges - start < 4000)
        @(negedge core_clk);
      if (offer_edge.size() < records_last)
        fail("uncorrectable column never offered");
      else
      begin
        irq_by(offer_edge[records_last - 1] + IRQ_CYCLES, "cause 1 of an uncorrectable column");
        $display("uncorrectable column: irq %0d core cycles after its record is offered",
                 irq_rise(quiet_from) - offer_edge[records_last - 1]);
      end
      check_register("COL_UNCORRECTABLE", REG_COL_UNCORRECTABLE, want_col_uncorrectable);
      axil_write(REG_IRQ_ENABLE, 32'h1);
      wait_irq(4000, "segment without outputs behind a held uncorrectable column");
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      check_register("IRQ_STATUS", REG_IRQ_STATUS, 32'h3);
      irq_setup(32'h3, 32'h1, quiet_from);
      rec_hold = 1'b0;
      wait_until(rec_seen, records_last, 2000, "held uncorrectable column");
      done_after(rec_edge[records_last - 1], quiet_from, "page segment with a held uncorrectable column");
      wait_drained(20000, "held uncorrectable column");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
    end

    // a segment with records of its own behind a held failed record is not counted before them
    begin
      int records_last;
      irq_setup(32'h7, 32'h1, quiet_from);
      rec_hold = 1'b1;
      switch_beat = 3 * 128 + 100;
      segment(6, 2, 32'h0000_0000, 52, 29, 0, 0);
      segment(28, 3, 32'h0000_0080, 53, 30, 3, 1);
      records_last = rec_total;
      wait_until(beat_seen, beat_total, 20000, "page beats with held records of their own");
      repeat (300) @(negedge core_clk);
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      rec_hold = 1'b0;
      wait_until(rec_seen, records_last, 2000, "held records of its own");
      done_after(rec_edge[records_last - 1], quiet_from, "segment with held records of its own");
      wait_drained(20000, "held records of its own");
      check_register("SEG_DONE", REG_SEG_DONE, want_done);
      check_register("LAST_FAIL", REG_LAST_FAIL, 32'h0500 + 52);
    end

    // a segment with neither records nor page beats behind corrections of the last three columns
    begin
      int records_last;
      irq_setup(32'h7, 32'h1, quiet_from);
      rec_hold = 1'b1;
      error_column_first = 2045;
      segment(5, 2, 32'h0000_0000, 54, 31, 3, 1);
      records_last = rec_total;
      segment(5, 2, 32'h0000_0000, 55, 32, 0, 0);
      wait_irq(4000, "segment without outputs behind three held corrections");
      check_register("SEG_DONE", REG_SEG_DONE, want_done - 1);
      if (rec_seen != records_last - 3)
        fail("held corrections transferred");
      irq_setup(32'h1, 32'h1, quiet_from);
      rec_hold = 1'b0;
      wait_until(rec_seen, records_last, 2000, "three held corrections");
      done_after(rec_edge[records_last - 1], quiet_from, "segment with three held corrections");
      wait_drained(20000, "three held corrections");
    end

    // totals, where failed segments never count as done
    check_register("SEG_DONE", REG_SEG_DONE, want_done);
    check_register("SEG_FAILED", REG_SEG_FAILED, want_failed);
    check_register("COL_CORRECTED", REG_COL_CORRECTED, want_col_corrected);
    check_register("COL_UNCORRECTABLE", REG_COL_UNCORRECTABLE, want_col_uncorrectable);
    check_register("SYM_CORRECTED", REG_SYM_CORRECTED, want_sym_corrected);
    $display("%0d lanes, %0d segments done, %0d failed, %0d records, %0d page beats, %0d core cycles", lanes,
             want_done, want_failed, rec_seen, beat_seen, core_edges);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish(0);
  end

  initial begin
    while (core_edges < WATCHDOG_CYCLES)
      @(negedge core_clk);
    $display("BENCH FAIL: watchdog after %0d core cycles", core_edges);
    $finish(0);
  end

endmodule
