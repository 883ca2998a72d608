// Erasure-locator unit and stripe context memory.
//
// For a new stripe we build Lambda(x) = prod (1 + alpha^p x) over the erased
// pages, one mask bit per cycle from page 0 upwards, stopping after the highest
// set bit, and store mask and Lambda in the context macro. A follow-on segment
// reads them back and is told whether the context is empty or its mask differs.

module rsd_erasure (
  input  logic        clk,
  input  logic        rst,
  input  logic        ers_start,
  input  logic [5:0]  ers_ctx,
  input  logic        ers_new,
  input  logic [31:0] ers_mask,
  output logic        ers_done,
  output logic [31:0] ers_lambda,
  output logic        ers_ctx_empty,
  output logic        ers_mask_mismatch
);

  import rsd_pkg::gf_mul;
  import rsd_pkg::gf_xtime;

  typedef enum logic [1:0] {
    IDLE,
    BUILD,
    STORE,
    LOOKUP
  } state_t;

  state_t state;
  logic [31:0] remaining;

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else if (state == IDLE && ers_start)
      state <= ers_new ? BUILD : LOOKUP;
    else if (state == BUILD && remaining[31:1] == '0)
      state <= STORE;
    else if (state == STORE || state == LOOKUP)
      state <= IDLE;
  end

  // request
  logic [5:0]  ctx;
  logic [31:0] mask;

  always_ff @(posedge clk) begin
    if (state == IDLE && ers_start) begin
      ctx <= ers_ctx;
      mask <= ers_mask;
    end
  end

  // serial build over the mask
  logic [7:0]  locator;
  logic [7:0]  lambda1;
  logic [7:0]  lambda2;
  logic [7:0]  lambda3;
  logic [7:0]  lambda4;

  always_ff @(posedge clk) begin
    if (state == IDLE && ers_start) begin
      remaining <= ers_mask;
      locator <= 8'h01;
      lambda1 <= 8'h00;
      lambda2 <= 8'h00;
      lambda3 <= 8'h00;
      lambda4 <= 8'h00;
    end else if (state == BUILD) begin
      remaining <= remaining >> 1;
      locator <= gf_xtime(locator);
      if (remaining[0]) begin
        lambda1 <= lambda1 ^ locator;
        lambda2 <= lambda2 ^ gf_mul(locator, lambda1);
        lambda3 <= lambda3 ^ gf_mul(locator, lambda2);
        lambda4 <= lambda4 ^ gf_mul(locator, lambda3);
      end
    end
  end

  // context memory and valid bits
  logic [63:0] ctx_valid;
  logic [63:0] ctx_rd_data;
  logic        ctx_found;

  rsd_tp_ram_64x64 u_ctx_ram (
    .clk     (clk),
    .rd_en   (state == IDLE && ers_start && !ers_new),
    .rd_addr (ers_ctx),
    .rd_data (ctx_rd_data),
    .wr_en   (state == STORE),
    .wr_addr (ctx),
    .wr_data ({lambda4, lambda3, lambda2, lambda1, mask})
  );

  always_ff @(posedge clk) begin
    if (rst)
      ctx_valid <= '0;
    else if (state == STORE)
      ctx_valid[ctx] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      ctx_found <= ctx_valid[ers_ctx];
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst)
      ers_done <= 1'b0;
    else
      ers_done <= (state == STORE) || (state == LOOKUP);
  end

  always_ff @(posedge clk) begin
    if (state == STORE) begin
      ers_lambda <= {lambda4, lambda3, lambda2, lambda1};
      ers_ctx_empty <= 1'b0;
      ers_mask_mismatch <= 1'b0;
    end else if (state == LOOKUP) begin
      // an empty context answers zero so that no unknown macro content leaves the unit
      ers_lambda <= ctx_found ? ctx_rd_data[63:32] : 32'h0;
      ers_ctx_empty <= ~ctx_found;
      ers_mask_mismatch <= ctx_found && (ctx_rd_data[31:0] != mask);
    end
  end

endmodule
