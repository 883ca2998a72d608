// Root search of the lane and the choice of the root points, in three stages.
// Psi is evaluated at alpha^-p for all 32 pages at once, and pages at n and above are dropped.
// The two lowest and the two highest roots then give up to four distinct points in ascending page
// order, which covers every correctable column because Psi has degree four at most. The last stage
// drops the repeats and marks the points that lie on erased pages.

module rsd_lane_search
  import rsd_pkg::*;
(
  input  logic            clk,
  input  logic [4:0][7:0] psi,
  input  logic [5:0]      pages,
  input  logic [31:0]     mask,
  output logic [3:0]      point_valid,
  output logic [3:0]      point_erased,
  output logic [3:0][4:0] point_page
);

  // alpha^(-j p) for j = 1..4, p = 0..31
  typedef logic [3:0][31:0][7:0] power_table_t;

  function automatic power_table_t inverse_powers();
    power_table_t table_value;
    for (int j = 1; j <= 4; j++) begin
      for (int p = 0; p < 32; p++) begin
        table_value[j - 1][p] = gf_alpha_pow(255 * 4 - j * p);
      end
    end
    inverse_powers = table_value;
  endfunction

  localparam power_table_t INVERSE_POWER = inverse_powers();

  // evaluate Psi at every page
  logic [31:0] root;
  logic [31:0] root_q;
  logic [7:0]  sum;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      sum = psi[0];
      for (int j = 1; j <= 4; j++) begin
        sum = sum ^ gf_mul(psi[j], INVERSE_POWER[j - 1][p]);
      end
      root[p] = sum == 8'h00 && p < int'(pages);
    end
  end

  always_ff @(posedge clk) begin
    root_q <= root;
  end

  // two lowest and two highest roots
  logic       any;
  logic       multiple;
  logic       seen_high;
  logic       seen_two_high;
  logic [4:0] first;
  logic [4:0] second;
  logic [4:0] last;
  logic [4:0] second_last;

  always_comb begin
    any = 1'b0;
    multiple = 1'b0;
    first = 5'd0;
    second = 5'd0;
    for (int p = 0; p < 32; p++) begin
      if (root_q[p] && !any) first = first | 5'(p);
      if (root_q[p] && any && !multiple) second = second | 5'(p);
      multiple = multiple || (any && root_q[p]);
      any = any || root_q[p];
    end
    seen_high = 1'b0;
    seen_two_high = 1'b0;
    last = 5'd0;
    second_last = 5'd0;
    for (int p = 31; p >= 0; p--) begin
      if (root_q[p] && !seen_high) last = last | 5'(p);
      if (root_q[p] && seen_high && !seen_two_high) second_last = second_last | 5'(p);
      seen_two_high = seen_two_high || (seen_high && root_q[p]);
      seen_high = seen_high || root_q[p];
    end
  end

  logic       any_q;
  logic       multiple_q;
  logic [4:0] first_q;
  logic [4:0] second_q;
  logic [4:0] last_q;
  logic [4:0] second_last_q;

  always_ff @(posedge clk) begin
    any_q <= any;
    multiple_q <= multiple;
    first_q <= first;
    second_q <= second;
    last_q <= last;
    second_last_q <= second_last;
  end

  // distinct points in page order
  // With two roots the second-last is the first and the last is the second, and with three the
  // second-last is the second, so those repeats are dropped.
  logic [3:0]      valid;
  logic [3:0][4:0] page;
  logic [3:0]      erased;

  always_comb begin
    page[0] = first_q;
    page[1] = second_q;
    page[2] = second_last_q;
    page[3] = last_q;
    valid[0] = any_q;
    valid[1] = multiple_q;
    valid[2] = multiple_q && second_last_q != second_q && second_last_q != first_q;
    valid[3] = multiple_q && last_q != second_q;
    for (int k = 0; k < 4; k++) begin
      erased[k] = mask[page[k]];
    end
  end

  always_ff @(posedge clk) begin
    point_valid <= valid;
    point_erased <= erased;
    point_page <= page;
  end

endmodule
