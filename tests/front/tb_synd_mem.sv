// Syndrome memory against a model of its macros: every read port's data, every cycle
//
// The accumulator side fills one bank while the solver side reads the other, and the roles swap
// every phase, as in the block. The model keeps the contents and the output of each macro: an
// output changes only on an edge with a read request for that bank and word, and then shows the
// word at the requested address. Both read data ports are checked in every cycle against the
// output that their bank select of the cycle before picks, not only in the cycles in which the
// block samples them; a mismatch names the output read if the edge before carried a read request
// for it, and held if not. Each bank's gated clock is checked to pass exactly the edges that carry
// a request for the bank.

module tb_synd_mem;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // design
  logic              rst = 1'b1;
  logic [7:0]        acc_rd_en = '0;
  logic [7:0]        acc_rd_bank = '0;
  logic [7:0][6:0]   acc_rd_addr = '0;
  logic [7:0][63:0]  acc_rd_data;
  logic [7:0]        acc_wr_en = '0;
  logic [7:0]        acc_wr_bank = '0;
  logic [7:0][6:0]   acc_wr_addr = '0;
  logic [7:0][63:0]  acc_wr_data = '0;
  logic [7:0]        sol_rd_en = '0;
  logic              sol_rd_bank = 1'b0;
  logic [6:0]        sol_rd_addr = '0;
  logic [7:0][63:0]  sol_rd_data;

  rsd_synd_mem u_dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_bank (acc_rd_bank),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_bank (acc_wr_bank),
    .acc_wr_addr (acc_wr_addr),
    .acc_wr_data (acc_wr_data),
    .sol_rd_en   (sol_rd_en),
    .sol_rd_bank (sol_rd_bank),
    .sol_rd_addr (sol_rd_addr),
    .sol_rd_data (sol_rd_data)
  );

  // edges passed by each bank's clock gate
  int bank_edges [2] = '{0, 0};

  always @(posedge u_dut.g_bank[0].bank_clk)
    bank_edges[0]++;

  always @(posedge u_dut.g_bank[1].bank_clk)
    bank_edges[1]++;

  // model: contents and output of every macro, and the read data selects
  bit [63:0] model_mem [2][8][128];
  bit        mem_known [2][8][128];
  bit [63:0] model_out [2][8];
  bit        out_known [2][8];
  bit        out_read [2][8];
  bit        acc_pick [8];
  bit        sol_pick;

  int checks = 0;

  // Carries out the inputs of the coming edge on the model and returns the banks it requests.
  function automatic bit [1:0] model_edge();
    bit [1:0] request = '0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 8; m++) begin
        bit acc_hit;
        bit sol_hit;
        bit [6:0] addr;
        acc_hit = acc_rd_en[m] && acc_rd_bank[m] == 1'(b);
        sol_hit = sol_rd_en[m] && sol_rd_bank == 1'(b);
        if (acc_hit || sol_hit || (acc_wr_en[m] && acc_wr_bank[m] == 1'(b)))
          request[b] = 1'b1;
        out_read[b][m] = acc_hit || sol_hit;
        if (acc_hit || sol_hit) begin
          addr = acc_hit ? acc_rd_addr[m] : sol_rd_addr;
          model_out[b][m] = model_mem[b][m][addr];
          out_known[b][m] = mem_known[b][m][addr];
        end
      end
    end
    for (int m = 0; m < 8; m++) begin
      if (acc_wr_en[m]) begin
        model_mem[acc_wr_bank[m]][m][acc_wr_addr[m]] = acc_wr_data[m];
        mem_known[acc_wr_bank[m]][m][acc_wr_addr[m]] = 1'b1;
      end
      acc_pick[m] = acc_rd_bank[m];
    end
    sol_pick = sol_rd_bank;
    return request;
  endfunction

  // One cycle: the model takes the inputs set before it, then both read ports and the gates are
  // checked after the edge.
  task automatic cycle();
    bit [1:0] request;
    int edges_before [2];
    request = model_edge();
    edges_before = bank_edges;
    @(negedge clk);
    for (int b = 0; b < 2; b++) begin
      if (!rst && bank_edges[b] - edges_before[b] != int'(request[b]))
        fail($sformatf("bank %0d clock passed %0d edges, expected %0d", b, bank_edges[b] - edges_before[b],
                       request[b]));
    end
    for (int m = 0; m < 8; m++) begin
      if (out_known[acc_pick[m]][m]) begin
        checks++;
        if (acc_rd_data[m] !== model_out[acc_pick[m]][m])
          fail($sformatf("acc_rd_data[%0d] (bank %0d, %s) %h, expected %h", m, acc_pick[m],
                         out_read[acc_pick[m]][m] ? "read" : "held", acc_rd_data[m], model_out[acc_pick[m]][m]));
      end
      if (out_known[sol_pick][m]) begin
        checks++;
        if (sol_rd_data[m] !== model_out[sol_pick][m])
          fail($sformatf("sol_rd_data[%0d] (bank %0d, %s) %h, expected %h", m, sol_pick,
                         out_read[sol_pick][m] ? "read" : "held", sol_rd_data[m], model_out[sol_pick][m]));
      end
    end
  endtask

  task automatic idle_inputs();
    acc_rd_en = '0;
    acc_wr_en = '0;
    sol_rd_en = '0;
  endtask

  initial begin
    bit fill;
    bit last_bank;
    int acc_mode;
    int sol_mode;
    int read_rate;

    @(negedge clk);

    // reset, with the gates open
    for (int k = 0; k < 4; k++)
      cycle();
    rst = 1'b0;

    // write every word of both banks, as a first page does
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 128; a++) begin
        for (int m = 0; m < 8; m++) begin
          acc_wr_en[m] = 1'b1;
          acc_wr_bank[m] = 1'(b);
          acc_wr_addr[m] = 7'(a);
          acc_wr_data[m] = {$urandom, $urandom};
        end
        cycle();
      end
    end
    idle_inputs();
    cycle();

    // Phases: the accumulator side works on bank fill, the solver side reads the other one.
    //   accumulator: 0 all slices in step (read-modify-write of one address, first pages write
    //   only), 1 each slice on its own, 2 idle
    //   solver: 0 all words read together as the solver does, then up to 15 cycles without a read
    //   and with the address held, 1 each word on its own, 2 idle
    //   Between its reads the solver side's bank select stays on the bank it last read, or, in
    //   one phase of four, moves at random.
    last_bank = 1'b0;
    for (int phase = 0; phase < 48; phase++) begin
      int run;
      bit [6:0] held_addr;
      fill = 1'(phase);
      // the first six phases take every mode of each side and both fill banks
      acc_mode = phase < 6 ? phase / 2 : $urandom_range(2, 0);
      sol_mode = phase < 6 ? phase % 3 : $urandom_range(2, 0);
      read_rate = $urandom_range(3, 1);
      run = 0;
      held_addr = '0;
      for (int k = 0; k < 400; k++) begin
        bit [6:0] acc_addr;
        bit first;

        // accumulator side, on bank fill
        acc_addr = 7'($urandom);
        first = $urandom_range(3, 0) == 0;
        for (int m = 0; m < 8; m++) begin
          acc_rd_bank[m] = fill;
          acc_wr_bank[m] = fill;
          acc_wr_data[m] = {$urandom, $urandom};
          case (acc_mode)
            0: begin
              acc_rd_en[m] = !first && $urandom_range(3, 0) != 0;
              acc_rd_addr[m] = acc_addr;
              acc_wr_en[m] = $urandom_range(3, 0) != 0;
              acc_wr_addr[m] = acc_addr + 7'd2;
            end
            1: begin
              acc_rd_en[m] = 1'($urandom);
              acc_rd_addr[m] = 7'($urandom);
              acc_wr_en[m] = 1'($urandom);
              acc_wr_addr[m] = 7'($urandom);
            end
            default: begin
              acc_rd_en[m] = 1'b0;
              acc_wr_en[m] = 1'b0;
            end
          endcase
          // a word is never read and written at one address in one cycle
          if (acc_rd_en[m] && acc_wr_en[m] && acc_rd_addr[m] == acc_wr_addr[m])
            acc_wr_en[m] = 1'b0;
        end

        // solver side, on the other bank
        case (sol_mode)
          0: begin
            if (run == 0) begin
              sol_rd_en = '1;
              held_addr = 7'($urandom);
              run = $urandom_range(15, 0);
            end else begin
              sol_rd_en = '0;
              run--;
            end
          end
          1: begin
            for (int m = 0; m < 8; m++)
              sol_rd_en[m] = $urandom_range(3, 0) < read_rate;
          end
          default: sol_rd_en = '0;
        endcase
        sol_rd_addr = sol_mode == 0 ? held_addr : 7'($urandom);
        if (sol_rd_en != '0) begin
          sol_rd_bank = ~fill;
          last_bank = ~fill;
        end else if (phase % 4 == 3) begin
          sol_rd_bank = 1'($urandom);
        end else begin
          sol_rd_bank = last_bank;
        end

        cycle();
      end
    end
    idle_inputs();
    cycle();

    $display("synd_mem: %0d read data checks", checks);
    if (errors == 0)
      $display("PASS tb_synd_mem");
    else
      $display("FAIL tb_synd_mem: %0d errors", errors);
    $finish;
  end

endmodule
