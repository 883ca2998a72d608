// Reset synchronizer, clock gate and register-file wrappers

module tb_wrappers;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // reset synchronizer
  logic rst_n = 1'b0;
  logic sync_rst;

  rsd_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (sync_rst)
  );

  // clock gate counting the edges it passes
  logic gate_rst = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  rsd_clock_gate u_gate (
    .clk         (clk),
    .rst         (gate_rst),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk)
    gated_edges++;

  // register files
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic [63:0] rd_data_128;
  logic [63:0] rd_data_64;

  rsd_tp_ram_128x64 u_ram_128 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data_128),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  rsd_tp_ram_64x64 u_ram_64 (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr[5:0]),
    .rd_data (rd_data_64),
    .wr_en   (wr_en),
    .wr_addr (wr_addr[5:0]),
    .wr_data (wr_data)
  );

  bit [63:0] model_128 [128];
  bit [63:0] model_64 [64];

  initial begin
    int edges_before;
    bit read_done;
    bit [63:0] want_128;
    bit [63:0] want_64;

    // reset: asserted two edges after rst_n falls, released two edges after it rises
    repeat (3) @(negedge clk);
    if (sync_rst !== 1'b1)
      fail("synchronized reset not asserted");
    rst_n = 1'b1;
    @(negedge clk);
    if (sync_rst !== 1'b1)
      fail("reset released after one edge");
    @(negedge clk);
    if (sync_rst !== 1'b0)
      fail("reset not released after two edges");
    rst_n = 1'b0;
    @(negedge clk);
    if (sync_rst !== 1'b0)
      fail("reset asserted after one edge");
    @(negedge clk);
    if (sync_rst !== 1'b1)
      fail("reset not asserted after two edges");
    rst_n = 1'b1;

    // gate: one edge for every cycle with enable, reset or test enable
    for (int k = 0; k < 2000; k++) begin
      bit open;
      gate_enable = 1'($urandom);
      gate_rst = $urandom_range(7, 0) == 0;
      gate_test = $urandom_range(7, 0) == 0;
      open = gate_enable | gate_rst | gate_test;
      edges_before = gated_edges;
      @(negedge clk);
      if (gated_edges - edges_before != int'(open))
        fail($sformatf("gate passed %0d edges, expected %0d", gated_edges - edges_before, open));
    end
    gate_enable = 1'b0;
    gate_rst = 1'b0;
    gate_test = 1'b0;

    // fill both memories, then random reads and writes
    for (int a = 0; a < 128; a++) begin
      wr_en = 1'b1;
      wr_addr = 7'(a);
      wr_data = {$urandom, $urandom};
      model_128[a] = wr_data;
      model_64[a % 64] = wr_data;
      @(negedge clk);
    end
    wr_en = 1'b0;
    read_done = 1'b0;
    for (int k = 0; k < 5000; k++) begin
      rd_en = 1'($urandom);
      rd_addr = 7'($urandom);
      wr_en = 1'($urandom);
      wr_addr = 7'($urandom);
      wr_data = {$urandom, $urandom};
      if (rd_en) begin
        read_done = 1'b1;
        want_128 = model_128[rd_addr];
        want_64 = model_64[rd_addr[5:0]];
      end
      // the design never reads a word in the cycle it is written
      if (rd_en && wr_en && wr_addr[5:0] == rd_addr[5:0])
        wr_en = 1'b0;
      if (wr_en) begin
        model_128[wr_addr] = wr_data;
        model_64[wr_addr[5:0]] = wr_data;
      end
      @(negedge clk);
      // read data follows the edge that took rd_en, and holds otherwise
      if (read_done && (rd_data_128 !== want_128 || rd_data_64 !== want_64))
        fail($sformatf("read %h %h, expected %h %h", rd_data_128, rd_data_64, want_128, want_64));
    end

    if (errors == 0)
      $display("PASS tb_wrappers");
    else
      $display("FAIL tb_wrappers: %0d errors", errors);
    $finish;
  end

endmodule
