// Scan shift through every chain of the final netlist, against vectors that scripts/scan_shift.py predicts

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 16384;
  localparam int MISMATCHES_SHOWN = 4;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // One vector a cycle: scan_in before the edge, then the scan_out expected after it and which bits are known.
  logic [47:0]  vectors [DEPTH];
  int           cycles;
  string        vector_file;

  int           checked [CHAINS];
  int           mismatches [CHAINS];
  int           failures = 0;

  rsd dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tuser   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .rec_data       (),
    .rec_valid      (),
    .rec_ready      (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period of 10 ns, rising together at 5 ns past each multiple of 10 ns.
  task automatic shift_cycle(input int cycle);
    logic [15:0] expected;
    logic [15:0] known;
    #1;
    scan_in = vectors[cycle][47:32];
    #4;
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    #2;
    expected = vectors[cycle][31:16];
    known = vectors[cycle][15:0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== expected[chain]) begin
          if (mismatches[chain] < MISMATCHES_SHOWN)
            $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
          mismatches[chain]++;
        end
      end
    end
    #3;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +vectors=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles < 1 || cycles > DEPTH) begin
      $display("SCAN FAIL: %0d cycles, the bench holds 1 to %0d", cycles, DEPTH);
      $finish;
    end
    $readmemh(vector_file, vectors, 0, cycles - 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    #10;
    for (int cycle = 0; cycle < cycles; cycle++)
      shift_cycle(cycle);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits checked, %0d mismatches", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
