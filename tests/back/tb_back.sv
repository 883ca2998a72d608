// Directed smoke bench of the whole block, aimed at the back end

`timescale 1ns / 1ps

module tb_back;

  // clocks: cfg_clk rises on every other core_clk rising edge
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = 1'b1;
      #1;
      cfg_clk = 1'b0;
      #1;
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
  logic         rec_ready = 1'b1;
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

  int cycle = 0;

  // expected outputs, in the order the block must send them
  logic [31:0] expect_rec [$];
  logic [80:0] expect_beat [$];
  int          errors = 0;
  int          rec_seen = 0;
  int          busy_first = -1;
  int          busy_last = 0;
  int          busy_records = 0;
  int          beat_seen = 0;
  int          want_done = 0;
  int          rec_total = 0;
  int          beat_total = 0;
  int          rec_start [$];
  int          rec_end [$];
  int          beat_start [$];
  int          beat_end [$];
  int          done_seen = 0;
  int          complete_cycle [$];
  int          columns_done = 0;
  bit          done_late_reported = 1'b0;
  logic        rec_hold = 1'b0;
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

  // A segment: n pages, P parity, the erased mask, and a number of columns with residual errors,
  // each with errors_per_column errors at random non-erased pages.
  int segments_sent = 0;
  int segment_erasures [$];

  // Data beat number switch_beat of the next segment carries another page index (cause 5). It must lie inside a
  // page, not on its first beat.
  int switch_beat = -1;

  // residual errors of the next segment in consecutive columns from this one, instead of random columns
  int error_column_first = -1;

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
        if (syndrome(n, j, c) != 0) begin
          $display("ERROR bench encoder: column %0d S%0d = %0d", c, j, syndrome(n, j, c));
          errors++;
        end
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
      rec_start.push_back(rec_total);
      beat_start.push_back(beat_total);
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
      rec_end.push_back(rec_total);
      beat_end.push_back(beat_total);
    end
    segment_erasures.push_back(failed ? -1 : f);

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
        send_beat(data, (128 * i + b == switch_beat) ? 8'(order[(i + 1) % n]) : 8'(p), (i == n - 1) && (b == 127));
      end
    end
    s_axis_tvalid = 1'b0;
    switch_beat = -1;
    error_column_first = -1;
    segments_sent++;
  endtask

  // output back-pressure, and a record port that stops once rec_stop records have been taken
  int ready_percent = 100;
  int rec_stop = -1;

  always @(negedge core_clk) begin
    m_axis_tready = ($urandom_range(0, 99) < ready_percent);
    rec_ready = ($urandom_range(0, 99) < ready_percent) && !rec_hold && !(rec_stop >= 0 && rec_seen >= rec_stop);

    if (rec_valid && rec_ready) begin
      if (expect_rec.size() == 0) begin
        $display("ERROR record %08h with none expected", rec_data);
        errors++;
      end else begin
        logic [31:0] want;
        want = expect_rec.pop_front();
        if (rec_data !== want) begin
          if (errors < 20)
            $display("ERROR record %0d: got %08h, want %08h (page %0d column %0d value %02h unc %0d tag %0d)",
                     rec_seen, rec_data, want, want[4:0], want[15:5], want[23:16], want[24], want[31:25]);
          errors++;
        end
      end
      rec_seen++;
      if (rec_data[31:25] == 7'd17) begin
        if (busy_first < 0)
          busy_first = cycle;
        busy_last = cycle;
        busy_records++;
      end
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (expect_beat.size() == 0) begin
        $display("ERROR page beat with none expected");
        errors++;
      end else begin
        logic [80:0] want;
        want = expect_beat.pop_front();
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== want) begin
          if (errors < 20)
            $display("ERROR page beat %0d: got %0d %04h %016h, want %0d %04h %016h", beat_seen,
                     m_axis_tlast, m_axis_tuser, m_axis_tdata, want[80], want[79:64], want[63:0]);
          errors++;
        end
      end
      beat_seen++;
    end

    // A segment is done only once all of its records and page beats have been transferred.
    if (dut.ev_seg_done) begin
      int complete;
      complete = 0;
      done_seen++;
      foreach (rec_end[j])
        if ((rec_seen >= rec_end[j] || rec_start[j] == rec_end[j]) &&
            (beat_seen >= beat_end[j] || beat_start[j] == beat_end[j]))
          complete++;
      if (done_seen > complete) begin
        $display("ERROR segment done %0d at cycle %0d before its outputs were transferred", done_seen, cycle);
        errors++;
      end
    end

    // Segments with records or page beats are counted within eight cycles of their last transfer, or of
    // their last column leaving the lanes if that comes later (records of earlier columns). The transfers
    // seen here take place on the next rising edge, so the done event may come eight falling edges later.
    for (int i = 0; i < $size(dut.u_solver.out_valid); i++)
      if (dut.u_solver.advance && dut.u_solver.out_valid[i] && dut.u_solver.out_column[i] == 11'd2047)
        columns_done++;
    begin
      int counted_late;
      counted_late = 0;
      foreach (rec_end[j]) begin
        if (complete_cycle.size() <= j)
          complete_cycle.push_back(-1);
        if (complete_cycle[j] < 0 && (rec_start[j] != rec_end[j] || beat_start[j] != beat_end[j]) &&
            rec_seen >= rec_end[j] && beat_seen >= beat_end[j] && columns_done > j)
          complete_cycle[j] = cycle;
        if (complete_cycle[j] >= 0 && cycle - complete_cycle[j] > 8)
          counted_late++;
      end
      if (done_seen < counted_late && !done_late_reported) begin
        $display("ERROR at cycle %0d: %0d segment done events, but %0d segments finished more than 8 cycles ago",
                 cycle, done_seen, counted_late);
        done_late_reported = 1'b1;
        errors++;
      end
    end
  end

  // No valid output may be unknown once out of reset.
  always @(negedge core_clk) begin
    if (core_rst_n && cycle > 8 && ($isunknown(rec_valid) || $isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))) begin
      $display("ERROR unknown handshake output at cycle %0d", cycle);
      errors++;
    end
  end

  // Column latency, from the edge that reads address 0 of a bank to the edge where column 0 leaves
  // the lane into the staging register and the record queue, counted in edges where the solver
  // advances. Also the gap between decoded segments.
  int read_cycle [$];
  int advance_count = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int last_group_cycle = -1;
  int gaps [$];

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (dut.u_solver.advance)
      advance_count = advance_count + 1;
    if (dut.u_solver.sol_rd_en[0] && dut.u_solver.rd_first)
      read_cycle.push_back(advance_count);
    if (dut.u_solver.advance && dut.u_solver.out_valid[0] && dut.u_solver.out_column[0] == 11'd0) begin
      int latency;
      latency = advance_count - read_cycle.pop_front();
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (dut.u_solver.advance && dut.u_solver.sel_valid) begin
      if (dut.u_solver.sel_base == 11'd0 && last_group_cycle >= 0)
        gaps.push_back(cycle - last_group_cycle - 1);
      if (dut.u_solver.sel_last)
        last_group_cycle = cycle;
    end
  end

  // register reads on cfg_clk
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
      #0.5;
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
    if (got != 32'(want)) begin
      $display("ERROR %s reads %0d, want %0d", name, got, want);
      errors++;
    end else begin
      $display("%s = %0d", name, got);
    end
  endtask

  // counts of part 4 start from a cleared block
  int done_base = 0;

  task automatic zero_counts();
    axil_write(12'h010, 32'h1);
    repeat (10) @(negedge core_clk);
    done_base = done_seen;
    want_col_corrected = 0;
    want_col_uncorrectable = 0;
    want_sym_corrected = 0;
  endtask

  task automatic wait_beats_out(string what);
    int waited;
    waited = 0;
    while (expect_beat.size() != 0 && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expect_beat.size() != 0) begin
      $display("ERROR %s: %0d page beats never came", what, expect_beat.size());
      errors++;
    end
  endtask

  // the done count of part 4 reaches count within limit cycles
  task automatic expect_done(int count, int limit, string what);
    int waited;
    waited = 0;
    while (done_seen - done_base < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (done_seen - done_base != count) begin
      $display("ERROR %s: %0d segments done after %0d cycles, want %0d", what, done_seen - done_base, waited, count);
      errors++;
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((expect_rec.size() != 0 || expect_beat.size() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expect_rec.size() != 0 || expect_beat.size() != 0) begin
      $display("ERROR time-out: %0d records and %0d page beats never came", expect_rec.size(),
               expect_beat.size());
      errors++;
    end
    repeat (50) @(negedge core_clk);
  endtask

  // Causes 0 to 2 of IRQ_STATUS. A revision with more causes can have the others set by earlier parts.
  task automatic check_causes(int want);
    logic [31:0] got;
    axil_read(12'h00C, got);
    if (got[2:0] != 3'(want)) begin
      $display("ERROR IRQ_STATUS causes 2:0 read %0d, want %0d", got[2:0], want);
      errors++;
    end else begin
      $display("IRQ_STATUS causes 2:0 = %0d", got[2:0]);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (6) @(negedge core_clk);

    // Part 1: back-to-back segments, outputs always ready.
    segment(5, 2, 32'h0000_0008, 11, 1, 6, 1);    // one erased page, errors give uncorrectable columns
    segment(5, 2, 32'h0000_0000, 12, 2, 20, 1);   // one residual error per column, corrected
    segment(5, 2, 32'h0000_0000, 13, 3, 20, 1);   // right behind the last one, no bubble
    segment(5, 2, 32'h0000_0013, 14, 4, 0, 0);    // three erased pages against P = 2: fails
    segment(5, 2, 32'h0000_0012, 15, 5, 0, 0);    // two erased pages, two slots
    segment(6, 4, 32'h0000_0000, 16, 6, 30, 2);   // two errors in a column, two records each
    segment(6, 4, 32'h0000_0000, 17, 13, 2048, 2); // two errors in every column: 4,096 records
    wait_drained(40000);

    // Part 2: the same kinds under back-pressure on both output ports.
    ready_percent = 40;
    segment(5, 2, 32'h0000_0004, 21, 7, 5, 1);
    segment(5, 2, 32'h0000_0000, 22, 8, 40, 1);
    segment(5, 2, 32'h0000_0011, 23, 9, 0, 0);
    segment(5, 2, 32'h0000_0007, 24, 10, 0, 0);   // fails
    segment(6, 4, 32'h0000_0021, 25, 11, 30, 1);
    segment(6, 4, 32'h0000_0000, 26, 12, 500, 2);
    // back-to-back under a record stall: the next segment's first read meets a stalled pipeline
    segment(6, 4, 32'h0000_0000, 27, 14, 2048, 2);
    segment(5, 2, 32'h0000_0001, 28, 15, 10, 1);
    wait_drained(200000);
    ready_percent = 100;

    // Part 3: the record port stops with one record of an erasure segment inside. The segment
    // behind it has no records and finishes, and the third one must wait for the first one's
    // descriptor copy.
    rec_hold = 1'b1;
    segment(5, 2, 32'h0000_0002, 31, 16, 1, 1);
    segment(5, 2, 32'h0000_0000, 32, 17, 0, 0);
    segment(5, 2, 32'h0000_0000, 33, 18, 1, 1);
    repeat (4000) @(negedge core_clk);
    rec_hold = 1'b0;
    segment(5, 2, 32'h0000_0008, 34, 19, 0, 0);
    wait_drained(40000);
    repeat (20) @(negedge cfg_clk);

    check_register("SEG_DONE", 12'h020, want_done);
    check_register("SEG_FAILED", 12'h024, want_failed);
    check_register("COL_CORRECTED", 12'h028, want_col_corrected);
    check_register("COL_UNCORRECTABLE", 12'h02C, want_col_uncorrectable);
    check_register("SYM_CORRECTED", 12'h030, want_sym_corrected);
    check_register("LAST_FAIL", 12'h034, 32'h0000_0818);   // tag 24, cause 8
    if (done_seen != want_done) begin
      $display("ERROR %0d segment done events, want %0d", done_seen, want_done);
      errors++;
    end

    $display("records %0d, page beats %0d, segments %0d", rec_seen, beat_seen, segments_sent);
    $display("column latency %0d to %0d cycles without stalls (syndrome read to staging register)", latency_min, latency_max);
    foreach (gaps[i])
      $display("gap before decoded segment %0d: %0d cycles", i + 1, gaps[i]);
    // The first two segments without erased pages follow their predecessor with no bubble.
    if (gaps.size() < 2 || gaps[0] != 0 || gaps[1] != 0) begin
      $display("ERROR segments 1 and 2 do not follow without a bubble");
      errors++;
    end
    // The record port must stay busy through the segment with a record pair in every column.
    $display("segment 17: %0d records in %0d cycles", busy_records, busy_last - busy_first + 1);
    if (busy_records != 4096 || busy_last - busy_first + 1 > 4096) begin
      $display("ERROR the record port idles during segment 17");
      errors++;
    end
    if (latency_max > 17) begin
      $display("ERROR column latency above 17 cycles");
      errors++;
    end

    // Part 4: a segment's done against records of other segments held at the record port. The
    // segments alternate between the two parameter copies, and a failed segment takes none.
    zero_counts();
    axil_write(12'h00C, 32'h7);

    // a failed segment's record held, a segment with a page and no records behind it, twice
    for (int round = 0; round < 2; round++) begin
      rec_hold = 1'b1;
      switch_beat = 128 + 40;
      segment(6, 2, 32'h0000_0000, 41 + 2 * round, 20, 0, 0);
      segment(28, 1, 32'h0000_0080, 42 + 2 * round, 21, 0, 0);
      wait_beats_out("held failed record");
      expect_done(round + 1, 8, "page segment behind a held failed record");
      check_causes(5);
      check_register("SEG_FAILED", 12'h024, round + 1);
      check_register("LAST_FAIL", 12'h034, 32'h0500 + 41 + 2 * round);
      rec_hold = 1'b0;
      wait_drained(20000);
      check_register("SEG_DONE", 12'h020, round + 1);
      axil_write(12'h00C, 32'h7);
    end

    // 4,096 records with the port stopped four before the end, the page segment behind them
    segment(5, 4, 32'h0000_0000, 45, 22, 2048, 2);
    rec_stop = rec_total - 4;
    segment(28, 1, 32'h0000_0080, 46, 23, 0, 0);
    wait_beats_out("four records held");
    expect_done(3, 8, "page segment behind four held records");
    check_register("SEG_DONE", 12'h020, 3);
    check_causes(1);
    repeat (300) @(negedge core_clk);
    check_register("SEG_DONE", 12'h020, 3);
    rec_stop = -1;
    wait_drained(20000);
    check_register("SEG_DONE", 12'h020, 4);

    // one correction held with the page segment behind it
    rec_hold = 1'b1;
    segment(5, 2, 32'h0000_0000, 47, 24, 1, 1);
    segment(28, 1, 32'h0000_0080, 48, 25, 0, 0);
    wait_beats_out("one correction held");
    expect_done(5, 8, "page segment behind one held correction");
    check_register("COL_CORRECTED", 12'h028, want_col_corrected);
    check_register("SYM_CORRECTED", 12'h030, want_sym_corrected);
    rec_hold = 1'b0;
    wait_drained(20000);

    // An uncorrectable column held in a segment with a page, which goes out, and a segment without
    // outputs behind it. A page segment could not pass here, since the reconstruction buffer stays with
    // the first segment until its records are out. The filler swaps the copies.
    segment(5, 2, 32'h0000_0000, 49, 26, 0, 0);
    wait_drained(20000);
    axil_write(12'h00C, 32'h7);
    rec_hold = 1'b1;
    segment(6, 2, 32'h0000_0004, 50, 27, 1, 1);
    segment(5, 2, 32'h0000_0000, 51, 28, 0, 0);
    wait_beats_out("one uncorrectable column held");
    expect_done(8, 4000, "segment behind a held uncorrectable column");
    check_register("COL_UNCORRECTABLE", 12'h02C, want_col_uncorrectable);
    check_causes(3);
    rec_hold = 1'b0;
    wait_drained(20000);
    check_register("SEG_DONE", 12'h020, 9);

    // a segment with records of its own behind a held failed record is not counted before them
    rec_hold = 1'b1;
    switch_beat = 3 * 128 + 100;
    segment(6, 2, 32'h0000_0000, 52, 29, 0, 0);
    segment(28, 3, 32'h0000_0080, 53, 30, 3, 1);
    wait_beats_out("held records of its own");
    repeat (300) @(negedge core_clk);
    if (done_seen != done_base + 9) begin
      $display("ERROR segment with held records of its own counted");
      errors++;
    end
    check_register("SEG_DONE", 12'h020, 9);
    rec_hold = 1'b0;
    wait_drained(20000);
    check_register("SEG_DONE", 12'h020, 10);

    // a segment with neither records nor page beats behind corrections of the last three columns
    rec_hold = 1'b1;
    error_column_first = 2045;
    segment(5, 2, 32'h0000_0000, 54, 31, 3, 1);
    segment(5, 2, 32'h0000_0000, 55, 32, 0, 0);
    expect_done(11, 4000, "segment without outputs behind three held corrections");
    check_register("SEG_DONE", 12'h020, 11);
    rec_hold = 1'b0;
    wait_drained(20000);
    expect_done(12, 8, "segment with three held corrections");
    check_register("SEG_DONE", 12'h020, 12);
    check_register("SEG_FAILED", 12'h024, 3);
    if (errors == 0)
      $display("PASS tb_back");
    else
      $display("FAIL tb_back: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL tb_back: watchdog");
    $finish;
  end

endmodule

