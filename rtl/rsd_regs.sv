// Control registers behind the AXI4-Lite slave, on the control clock.
//
// The slave takes one write and one read at a time. A write is carried out in
// the cycle its later half (address or data) is taken, and a read samples its
// register in the cycle its address is taken, so a read and a write meeting in
// one cycle return the value before the write. Core-side values are read
// directly, because the two clocks are synchronous.

module rsd_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  output logic        cmd_clear_cfg,
  output logic        cmd_irq_clear_cfg,
  output logic [2:0]  cmd_irq_mask_cfg,
  input  logic [31:0] seg_done_count,
  input  logic [31:0] seg_failed_count,
  input  logic [31:0] col_corrected_count,
  input  logic [31:0] col_uncorrectable_count,
  input  logic [31:0] sym_corrected_count,
  input  logic [2:0]  irq_status,
  input  logic [6:0]  last_fail_tag,
  input  logic [3:0]  last_fail_cause
);

  // register addresses, bits 11:2
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_PARAM = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_COMMAND = 10'h004;
  localparam logic [9:0] ADDR_SEG_DONE = 10'h008;
  localparam logic [9:0] ADDR_SEG_FAILED = 10'h009;
  localparam logic [9:0] ADDR_COL_CORRECTED = 10'h00A;
  localparam logic [9:0] ADDR_COL_UNCORRECTABLE = 10'h00B;
  localparam logic [9:0] ADDR_SYM_CORRECTED = 10'h00C;
  localparam logic [9:0] ADDR_LAST_FAIL = 10'h00D;

  localparam logic [31:0] BLOCK_ID = 32'h5253_4401;

  // write channels
  logic        aw_held;
  logic [9:0]  aw_addr;
  logic        w_held;
  logic [2:0]  w_data;
  logic        w_strb;
  logic        bvalid;
  logic        aw_fire;
  logic        w_fire;
  logic        write_fire;
  logic [9:0]  write_addr;
  logic [2:0]  write_data;
  logic        write_strb;

  assign s_axil_awready = ~aw_held & ~bvalid & ~rst;
  assign s_axil_wready = ~w_held & ~bvalid & ~rst;
  assign s_axil_bvalid = bvalid & ~rst;
  assign s_axil_bresp = 2'b00;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_fire = (aw_held | aw_fire) & (w_held | w_fire);
  assign write_addr = aw_held ? aw_addr : s_axil_awaddr[11:2];
  // only byte 0 holds writable bits
  assign write_data = w_held ? w_data : s_axil_wdata[2:0];
  assign write_strb = w_held ? w_strb : s_axil_wstrb[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
    end else if (write_fire) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b1;
    end else begin
      if (aw_fire)
        aw_held <= 1'b1;
      if (w_fire)
        w_held <= 1'b1;
      if (s_axil_bready)
        bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire)
      aw_addr <= s_axil_awaddr[11:2];
    if (w_fire) begin
      w_data <= s_axil_wdata[2:0];
      w_strb <= s_axil_wstrb[0];
    end
  end

  // register writes and commands
  logic [2:0] irq_enable;
  logic       byte0_write;

  assign byte0_write = write_fire & write_strb;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 3'd0;
      cmd_clear_cfg <= 1'b0;
      cmd_irq_clear_cfg <= 1'b0;
      cmd_irq_mask_cfg <= 3'd0;
    end else begin
      if (byte0_write && write_addr == ADDR_IRQ_ENABLE)
        irq_enable <= write_data[2:0];
      cmd_clear_cfg <= byte0_write && write_addr == ADDR_COMMAND && write_data[0];
      cmd_irq_clear_cfg <= byte0_write && write_addr == ADDR_IRQ_STATUS;
      if (byte0_write && write_addr == ADDR_IRQ_STATUS)
        cmd_irq_mask_cfg <= write_data[2:0];
    end
  end

  // reads
  logic        ar_fire;
  logic        rvalid;
  logic [31:0] read_value;

  assign s_axil_arready = ~rvalid & ~rst;
  assign s_axil_rvalid = rvalid & ~rst;
  assign s_axil_rresp = 2'b00;
  assign ar_fire = s_axil_arvalid & s_axil_arready;

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:                read_value = BLOCK_ID;
      ADDR_PARAM:             read_value = 32'(LANES);
      ADDR_IRQ_ENABLE:        read_value = 32'(irq_enable);
      ADDR_IRQ_STATUS:        read_value = 32'(irq_status);
      ADDR_SEG_DONE:          read_value = seg_done_count;
      ADDR_SEG_FAILED:        read_value = seg_failed_count;
      ADDR_COL_CORRECTED:     read_value = col_corrected_count;
      ADDR_COL_UNCORRECTABLE: read_value = col_uncorrectable_count;
      ADDR_SYM_CORRECTED:     read_value = sym_corrected_count;
      ADDR_LAST_FAIL:         read_value = {20'd0, last_fail_cause, 1'b0, last_fail_tag};
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      rvalid <= 1'b0;
    else if (ar_fire)
      rvalid <= 1'b1;
    else if (s_axil_rready)
      rvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (ar_fire)
      s_axil_rdata <= read_value;
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (rst)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

endmodule
