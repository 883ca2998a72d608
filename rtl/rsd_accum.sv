// Syndrome accumulator, eight slices of two byte lanes

module rsd_accum (
  input  logic              clk,
  input  logic              rst,
  input  logic              acc_valid,
  input  logic              acc_bank,
  input  logic [6:0]        acc_addr,
  input  logic              acc_first,
  input  logic [31:0]       acc_coef,
  input  logic [127:0]      acc_data,
  output logic [7:0]        mem_rd_en,
  output logic [7:0]        mem_rd_bank,
  output logic [7:0][6:0]   mem_rd_addr,
  input  logic [7:0][63:0]  mem_rd_data,
  output logic [7:0]        mem_wr_en,
  output logic [7:0]        mem_wr_bank,
  output logic [7:0][6:0]   mem_wr_addr,
  output logic [7:0][63:0]  mem_wr_data
);

  // cycles from acc_valid to mem_wr_en; ingest waits this long before handing a bank over
  localparam int ACCUM_LATENCY = 3;

  for (genvar m = 0; m < 8; m++) begin : g_slice
    rsd_accum_slice u_slice (
      .clk      (clk),
      .rst      (rst),
      .in_valid (acc_valid),
      .in_bank  (acc_bank),
      .in_addr  (acc_addr),
      .in_first (acc_first),
      .in_coef  (acc_coef),
      .in_data  (acc_data[16*m +: 16]),
      .rd_en    (mem_rd_en[m]),
      .rd_bank  (mem_rd_bank[m]),
      .rd_addr  (mem_rd_addr[m]),
      .rd_data  (mem_rd_data[m]),
      .wr_en    (mem_wr_en[m]),
      .wr_bank  (mem_wr_bank[m]),
      .wr_addr  (mem_wr_addr[m]),
      .wr_data  (mem_wr_data[m])
    );
  end

endmodule
