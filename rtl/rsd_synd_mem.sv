// Syndrome memory: two banks of eight register files, one word per slice.
//
// The accumulator reads and writes the bank being filled while the solver reads
// the other one, so each macro's read port takes whichever of the two asks for
// its bank. A bank's macro clocks run only in cycles with a request for it.

module rsd_synd_mem (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [7:0]        acc_rd_en,
  input  logic [7:0]        acc_rd_bank,
  input  logic [7:0][6:0]   acc_rd_addr,
  output logic [7:0][63:0]  acc_rd_data,
  input  logic [7:0]        acc_wr_en,
  input  logic [7:0]        acc_wr_bank,
  input  logic [7:0][6:0]   acc_wr_addr,
  input  logic [7:0][63:0]  acc_wr_data,
  input  logic [7:0]        sol_rd_en,
  input  logic              sol_rd_bank,
  input  logic [6:0]        sol_rd_addr,
  output logic [7:0][63:0]  sol_rd_data
);

  logic [1:0][7:0][63:0] bank_rd_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] acc_rd_hit;
    logic [7:0] acc_wr_hit;
    logic [7:0] sol_rd_hit;
    logic       bank_request;
    logic       bank_clk;

    for (genvar m = 0; m < 8; m++) begin : g_hit
      assign acc_rd_hit[m] = acc_rd_en[m] & (acc_rd_bank[m] == 1'(b));
      assign acc_wr_hit[m] = acc_wr_en[m] & (acc_wr_bank[m] == 1'(b));
      assign sol_rd_hit[m] = sol_rd_en[m] & (sol_rd_bank == 1'(b));
    end

    assign bank_request = |{acc_rd_hit, acc_wr_hit, sol_rd_hit};

    rsd_clock_gate u_gate (
      .clk         (clk),
      .rst         (rst),
      .enable      (bank_request),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    for (genvar m = 0; m < 8; m++) begin : g_word
      logic [6:0] rd_addr;

      // the accumulator wins a clash, which only a solver bug can cause
      assign rd_addr = acc_rd_hit[m] ? acc_rd_addr[m] : sol_rd_addr;

      rsd_tp_ram_128x64 u_ram (
        .clk     (bank_clk),
        .rd_en   (acc_rd_hit[m] | sol_rd_hit[m]),
        .rd_addr (rd_addr),
        .rd_data (bank_rd_data[b][m]),
        .wr_en   (acc_wr_hit[m]),
        .wr_addr (acc_wr_addr[m]),
        .wr_data (acc_wr_data[m])
      );
    end
  end

  // read data select, one cycle behind the request; one-hot, so each bit is a single AND-OR
  logic [7:0][1:0] acc_pick;
  logic [1:0]      sol_pick;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++)
      acc_pick[m] <= {acc_rd_bank[m], ~acc_rd_bank[m]};
    sol_pick <= {sol_rd_bank, ~sol_rd_bank};
  end

  for (genvar m = 0; m < 8; m++) begin : g_select
    assign acc_rd_data[m] = ({64{acc_pick[m][0]}} & bank_rd_data[0][m]) | ({64{acc_pick[m][1]}} & bank_rd_data[1][m]);
    assign sol_rd_data[m] = ({64{sol_pick[0]}} & bank_rd_data[0][m]) | ({64{sol_pick[1]}} & bank_rd_data[1][m]);
  end

endmodule
