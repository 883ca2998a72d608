// One accumulator slice: two byte lanes, four syndromes each, read-modify-write
// of its own syndrome word.
//
// A beat is registered, its two bytes are multiplied by the page's four
// coefficients, the products are XORed with the word read from the macro and
// the result is written back three cycles after the beat arrived. The first
// write of a word in a segment skips the read and stores the products alone.
// A word address comes back only after 128 beats, so there is no forwarding.

module rsd_accum_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_bank,
  input  logic [6:0]  in_addr,
  input  logic        in_first,
  input  logic [31:0] in_coef,
  input  logic [15:0] in_data,
  output logic        rd_en,
  output logic        rd_bank,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,
  output logic        wr_en,
  output logic        wr_bank,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data
);

  import rsd_pkg::gf_mul;

  // input register
  logic        beat_valid;
  logic        beat_bank;
  logic [6:0]  beat_addr;
  logic        beat_first;
  logic [31:0] beat_coef;
  logic [15:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    beat_bank <= in_bank;
    beat_addr <= in_addr;
    beat_first <= in_first;
    beat_coef <= in_coef;
    beat_data <= in_data;
  end

  assign rd_en = beat_valid & ~beat_first;
  assign rd_bank = beat_bank;
  assign rd_addr = beat_addr;

  // multiply
  logic [63:0] product;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar power = 0; power < 4; power++) begin : g_power
      assign product[32*lane+8*power +: 8] = gf_mul(beat_data[8*lane +: 8], beat_coef[8*power +: 8]);
    end
  end

  logic        product_valid;
  logic        product_bank;
  logic [6:0]  product_addr;
  logic        product_first;
  logic [63:0] product_q;

  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    product_bank <= beat_bank;
    product_addr <= beat_addr;
    product_first <= beat_first;
    product_q <= product;
  end

  // add the stored syndromes
  logic [63:0] sum;

  assign sum = product_first ? product_q : product_q ^ rd_data;

  logic        sum_valid;
  logic        sum_bank;
  logic [6:0]  sum_addr;
  logic [63:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    sum_bank <= product_bank;
    sum_addr <= product_addr;
    sum_q <= sum;
  end

  // write back
  assign wr_en = sum_valid;
  assign wr_bank = sum_bank;
  assign wr_addr = sum_addr;
  assign wr_data = sum_q;

endmodule
