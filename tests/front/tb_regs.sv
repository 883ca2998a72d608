// Control registers over AXI4-Lite with random valid and ready timing, against a register model

module tb_regs;

  localparam int LANES = 2;

  logic        clk = 1'b0;
  logic        rst;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        cmd_clear_cfg;
  logic        cmd_irq_clear_cfg;
  logic [2:0]  cmd_irq_mask_cfg;
  logic [4:0][31:0] counters;
  logic [2:0]  irq_status;
  logic [6:0]  last_fail_tag;
  logic [3:0]  last_fail_cause;

  // this bench runs on cfg_clk alone
  always #1 clk = ~clk;

  rsd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                     (clk),
    .rst                     (rst),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .irq                     (irq),
    .cmd_clear_cfg           (cmd_clear_cfg),
    .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
    .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
    .seg_done_count          (counters[0]),
    .seg_failed_count        (counters[1]),
    .col_corrected_count     (counters[2]),
    .col_uncorrectable_count (counters[3]),
    .sym_corrected_count     (counters[4]),
    .irq_status              (irq_status),
    .last_fail_tag           (last_fail_tag),
    .last_fail_cause         (last_fail_cause)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // register model
  bit [2:0] irq_enable = 3'd0;

  function automatic bit [31:0] read_model(bit [11:0] address);
    case (address[11:2])
      10'h000: return 32'h5253_4401;
      10'h001: return 32'(LANES);
      10'h002: return 32'(irq_enable);
      10'h003: return 32'(irq_status);
      10'h008: return counters[0];
      10'h009: return counters[1];
      10'h00A: return counters[2];
      10'h00B: return counters[3];
      10'h00C: return counters[4];
      10'h00D: return {20'd0, last_fail_cause, 1'b0, last_fail_tag};
      default: return 32'd0;
    endcase
  endfunction

  function automatic bit [11:0] random_address();
    bit [11:0] address;
    case ($urandom_range(5, 0))
      0, 1, 2: address = 12'(4 * $urandom_range(13, 0));
      3: address = 12'h100 + 12'(4 * $urandom_range(31, 0));
      4: address = 12'(4 * $urandom_range(1023, 0));
      default: address = 12'($urandom_range(3, 2) * 4);
    endcase
    return address | 12'($urandom_range(3, 0));
  endfunction

  // master and checks, all on the falling edge
  bit       write_open = 1'b0;
  bit       aw_done = 1'b0;
  bit       w_done = 1'b0;
  bit [11:0] write_address;
  bit [31:0] write_value;
  bit [3:0] write_strobe;
  bit [11:0] read_address;
  bit       b_expected = 1'b0;
  bit       read_open = 1'b0;
  bit       r_expected = 1'b0;
  bit [31:0] r_value;
  bit       clear_expected = 1'b0;
  bit       irq_clear_expected = 1'b0;
  bit [2:0] mask_expected;
  bit       irq_expected = 1'b0;
  bit       after_reset = 1'b0;
  int       writes = 0;
  int       reads = 0;
  int       same_cycle = 0;
  int       first_cycle_transfers = 0;
  int       busy = 3;

  always @(negedge clk) begin
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit write_now;

    if (rst) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail("ready or valid high in reset");
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      write_open = 1'b0;
      aw_done = 1'b0;
      w_done = 1'b0;
      b_expected = 1'b0;
      read_open = 1'b0;
      r_expected = 1'b0;
      clear_expected = 1'b0;
      irq_clear_expected = 1'b0;
      irq_expected = 1'b0;
      irq_enable = 3'd0;
      after_reset = 1'b1;
    end else begin
      // outputs after the last edge
      if (s_axil_bvalid !== b_expected)
        fail($sformatf("bvalid %b, expected %b", s_axil_bvalid, b_expected));
      if (s_axil_rvalid !== r_expected)
        fail($sformatf("rvalid %b, expected %b", s_axil_rvalid, r_expected));
      if (r_expected && s_axil_rdata !== r_value)
        fail($sformatf("rdata %h, expected %h", s_axil_rdata, r_value));
      if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00)
        fail("response not OKAY");
      if (cmd_clear_cfg !== clear_expected)
        fail($sformatf("cmd_clear_cfg %b, expected %b", cmd_clear_cfg, clear_expected));
      if (cmd_irq_clear_cfg !== irq_clear_expected || (irq_clear_expected && cmd_irq_mask_cfg !== mask_expected))
        fail($sformatf("cmd_irq_clear_cfg %b mask %b, expected %b %b", cmd_irq_clear_cfg, cmd_irq_mask_cfg,
                       irq_clear_expected, mask_expected));
      if (irq !== irq_expected)
        fail($sformatf("irq %b, expected %b", irq, irq_expected));
      if ((s_axil_awready && aw_done) || (s_axil_wready && w_done) || ((s_axil_awready || s_axil_wready) && b_expected))
        fail("second write taken while one is open");
      if (s_axil_arready && r_expected)
        fail("second read taken while one is open");
      if (after_reset && !(s_axil_awready && s_axil_wready && s_axil_arready))
        fail("not ready in the first cycle after reset");

      // core-side values move freely
      if ($urandom_range(1, 0) == 0) begin
        for (int i = 0; i < 5; i++)
          counters[i] = $urandom;
        irq_status = 3'($urandom);
        last_fail_tag = 7'($urandom);
        last_fail_cause = 4'($urandom);
      end

      // master: new requests and random valid and ready
      if (!write_open && (after_reset || $urandom_range(busy, 0) == 0)) begin
        write_open = 1'b1;
        write_address = random_address();
        write_value = $urandom;
        write_strobe = 4'($urandom);
        if ($urandom_range(2, 0) != 0)
          write_value[2:0] = 3'($urandom_range(7, 1));
        if ($urandom_range(2, 0) != 0)
          write_strobe[0] = 1'b1;
      end
      if (!read_open && (after_reset || $urandom_range(busy, 0) == 0)) begin
        read_open = 1'b1;
        read_address = random_address();
      end
      s_axil_awvalid = write_open && !aw_done && (after_reset || $urandom_range(2, 0) != 0 || s_axil_awvalid);
      s_axil_wvalid = write_open && !w_done && (after_reset || $urandom_range(2, 0) != 0 || s_axil_wvalid);
      s_axil_arvalid = read_open && !r_expected && (after_reset || $urandom_range(2, 0) != 0 || s_axil_arvalid);
      s_axil_bready = $urandom_range(2, 0) != 0;
      s_axil_rready = $urandom_range(2, 0) != 0;

      // payloads are only held while their valid is high
      s_axil_awaddr = s_axil_awvalid ? write_address : 12'($urandom);
      s_axil_wdata = s_axil_wvalid ? write_value : $urandom;
      s_axil_wstrb = s_axil_wvalid ? write_strobe : 4'($urandom);
      s_axil_araddr = s_axil_arvalid ? read_address : 12'($urandom);

      // what the coming edge does
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      ar_fire = s_axil_arvalid && s_axil_arready;
      b_fire = s_axil_bvalid && s_axil_bready;
      r_fire = s_axil_rvalid && s_axil_rready;
      if (after_reset && aw_fire && w_fire && ar_fire)
        first_cycle_transfers++;
      after_reset = 1'b0;

      irq_expected = (irq_status & irq_enable) != 0;

      if (ar_fire) begin
        r_value = read_model(s_axil_araddr);
        r_expected = 1'b1;
        reads++;
      end else if (r_fire) begin
        r_expected = 1'b0;
        read_open = 1'b0;
      end

      write_now = (aw_fire || aw_done) && (w_fire || w_done);
      clear_expected = 1'b0;
      irq_clear_expected = 1'b0;
      if (write_now) begin
        if (ar_fire && write_address[11:2] == s_axil_araddr[11:2])
          same_cycle++;
        if (write_strobe[0] && write_address[11:2] == 10'h002)
          irq_enable = write_value[2:0];
        if (write_strobe[0] && write_address[11:2] == 10'h003) begin
          irq_clear_expected = 1'b1;
          mask_expected = write_value[2:0];
        end
        if (write_strobe[0] && write_address[11:2] == 10'h004 && write_value[0])
          clear_expected = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        b_expected = 1'b1;
        writes++;
      end else begin
        aw_done = aw_done || aw_fire;
        w_done = w_done || w_fire;
      end
      if (b_fire) begin
        b_expected = 1'b0;
        write_open = 1'b0;
      end
    end
  end

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    counters = '0;
    irq_status = 3'd0;
    last_fail_tag = 7'd0;
    last_fail_cause = 4'd0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    repeat (20000) @(posedge clk);

    // back to back requests
    busy = 0;
    repeat (20000) @(posedge clk);
    busy = 3;

    // resets in mid-transfer, each followed by a transfer in its first cycle
    for (int k = 0; k < 20; k++) begin
      repeat ($urandom_range(40, 1)) @(posedge clk);
      #0.1;
      rst = 1'b1;
      repeat (4) @(posedge clk);
      #0.1;
      rst = 1'b0;
    end
    repeat (2000) @(posedge clk);

    if (same_cycle == 0)
      fail("no read ever met a write to the same register");
    if (first_cycle_transfers != 21)
      fail($sformatf("%0d of 21 resets followed by a transfer in the first cycle", first_cycle_transfers));
    $display("%0d writes, %0d reads, %0d reads meeting a write to the same register", writes, reads, same_cycle);
    if (errors == 0)
      $display("PASS tb_regs");
    else
      $display("FAIL tb_regs: %0d errors", errors);
    $finish;
  end

endmodule
