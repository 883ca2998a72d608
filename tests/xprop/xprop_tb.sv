// Four-state run of the RTL from an unknown start: resets at their minimum length, then no control output may be X

`timescale 1ns / 1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_LIMIT = 4000;

  // cfg_clk rises on every other core_clk rising edge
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

  // X watch at every falling edge of core_clk, once both resets are released
  localparam int WATCHED = 12;

  logic watching = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   unknown_count [WATCHED];
  real  first_unknown [WATCHED];
  real  last_unknown [WATCHED];
  int   page_beats = 0;
  int   page_ends = 0;
  int   records = 0;
  int   errors = 0;

  string watched_name [WATCHED] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "rec_valid", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq", "m_axis_tdata or tuser while m_axis_tvalid",
    "rec_data while rec_valid"};

  function automatic logic [WATCHED-1:0] unknown_now();
    logic [WATCHED-1:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(rec_valid);
    unknown[4] = $isunknown(s_axil_awready);
    unknown[5] = $isunknown(s_axil_wready);
    unknown[6] = $isunknown(s_axil_bvalid);
    unknown[7] = $isunknown(s_axil_arready);
    unknown[8] = $isunknown(s_axil_rvalid);
    unknown[9] = $isunknown(irq);

    // data that is offered as valid must be known too
    unknown[10] = m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tuser});
    unknown[11] = rec_valid === 1'b1 && $isunknown(rec_data);
    return unknown;
  endfunction

  initial begin
    for (int i = 0; i < WATCHED; i++)
      unknown_count[i] = 0;
  end

  always @(negedge core_clk) begin
    if (watching) begin
      logic [WATCHED-1:0] unknown;
      unknown = unknown_now();
      checked_cycles++;
      if (unknown != '0)
        unknown_cycles++;
      for (int i = 0; i < WATCHED; i++) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = $realtime;
          last_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end

      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        page_beats++;
        if (m_axis_tlast === 1'b1)
          page_ends++;
      end
      if (rec_valid === 1'b1 && rec_ready)
        records++;
    end
  end

  // The bench drives at falling edges, and a handshake seen there takes place on the next rising edge.
  task automatic send_beat(logic [127:0] data, logic [7:0] user, logic last);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge cfg_clk);
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1)
      @(negedge cfg_clk);
    data = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  // A small segment: context 0, new stripe, n = 4, P = 2, page 1 erased, tag 5. Its arbitrary page bytes leave
  // most columns uncorrectable, so the record port is busy too.
  task automatic send_segment();
    logic [127:0] descriptor;
    logic [127:0] data;
    descriptor = '0;
    descriptor[5:0] = 6'd0;
    descriptor[7] = 1'b1;
    descriptor[13:8] = 6'd4;
    descriptor[18:16] = 3'd2;
    descriptor[30:24] = 7'd5;
    descriptor[63:32] = 32'h0000_0002;

    // A falling edge of cfg_clk is a rising edge of core_clk, so the stream starts from core_clk's own falling edge.
    @(negedge core_clk);
    send_beat(descriptor, 8'd0, 1'b0);
    for (int page = 0; page < 4; page++) begin
      for (int beat = 0; beat < 128; beat++) begin
        for (int word = 0; word < 4; word++)
          data[32 * word +: 32] = 32'h9e37_79b9 * (page * 512 + beat * 4 + word + 1);
        send_beat(data, 8'(page), page == 3 && beat == 127);
      end
    end
  endtask

  initial begin
    logic [31:0] done;

    // Both resets are held for exactly four rising edges of their own clock, from an X start.
    fork
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    @(negedge core_clk);
    watching = 1'b1;

    repeat (IDLE_CYCLES) @(negedge core_clk);
    axil_write(12'h008, 32'h7);

    fork
      send_segment();
      begin
        repeat (100) @(negedge core_clk);
        axil_read(12'h000, done);
      end
    join

    for (int waited = 0; waited < DRAIN_LIMIT && page_ends == 0; waited++)
      @(negedge core_clk);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    axil_read(12'h020, done);
    repeat (20) @(negedge core_clk);
    watching = 1'b0;

    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_count[i] != 0) begin
        $display("ERROR %s is X in %0d cycles, from %.1f ns to %.1f ns", watched_name[i], unknown_count[i],
                 first_unknown[i], last_unknown[i]);
        errors++;
      end
    end
    $display("checked %0d cycles after reset: %0d with an unknown output; %0d page beats, %0d page ends, %0d records, SEG_DONE %0d",
             checked_cycles, unknown_cycles, page_beats, page_ends, records, done);
    if (page_ends != 1 || page_beats != 256 || records == 0 || done !== 32'd1) begin
      $display("ERROR the segment did not pass through: 256 page beats, one page end, records and SEG_DONE 1 were expected");
      errors++;
    end
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
