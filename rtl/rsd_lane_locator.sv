// Error locator of the lane for up to two errors, in two stages.
// The first stage picks the Forney syndromes Xi_1..Xi_N out of T and forms the products of the
// Peterson solution. The second decides the recurrence length L from zero tests alone and hands on
// sigma scaled by its denominator, which leaves the roots and the error values unchanged, so no
// division is needed here.

module rsd_lane_locator
  import rsd_pkg::*;
(
  input  logic            clk,
  input  logic [3:0][7:0] forney,
  input  logic [2:0]      erasures,
  input  logic [2:0]      span,
  input  logic            excess,
  output logic [2:0][7:0] sigma,
  output logic [1:0]      length,
  output logic            fail
);

  // Squaring is linear over GF(2), so it is written as a sum of the squared basis elements.
  // gf_mul(a, a) gives the same value, but synthesis does not see the cancelling cross terms.
  function automatic logic [7:0] square(input logic [7:0] a);
    logic [7:0] acc;
    acc = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (a[i]) acc = acc ^ gf_alpha_pow(2 * i);
    end
    square = acc;
  endfunction

  // Forney syndromes in use, Xi_j = T_(f+j-1) for j <= N
  logic [4:1][7:0] xi;

  always_comb begin
    for (int j = 1; j <= 4; j++) begin
      xi[j] = 8'h00;
      for (int k = 0; k < 4; k++) begin
        if (k == int'(erasures) + j - 1 && j <= int'(span)) xi[j] = forney[k];
      end
    end
  end

  // Peterson products
  logic [7:0]      xi1_q;
  logic [7:0]      xi2_q;
  logic [7:0]      determinant_q;
  logic [7:0]      numerator1_q;
  logic [7:0]      numerator2_q;
  logic [4:1]      xi_zero_q;
  logic [2:0]      span_q;
  logic            excess_q;

  always_ff @(posedge clk) begin
    xi1_q <= xi[1];
    xi2_q <= xi[2];
    determinant_q <= square(xi[2]) ^ gf_mul(xi[1], xi[3]);
    numerator1_q <= gf_mul(xi[2], xi[3]) ^ gf_mul(xi[1], xi[4]);
    numerator2_q <= gf_mul(xi[2], xi[4]) ^ square(xi[3]);
    for (int j = 1; j <= 4; j++) begin
      xi_zero_q[j] <= xi[j] == 8'h00;
    end
    span_q <= span;
    excess_q <= excess;
  end

  // length decision
  // With Xi_1 != 0 the checks Xi_3 = sigma_1 Xi_2 and Xi_4 = sigma_1 Xi_3 of the single-error case
  // are the same as a zero determinant and a zero numerator1, so they need no quotient.
  logic clean;
  logic single;
  logic double;
  logic determinant_zero;
  logic numerator1_zero;
  logic numerator2_zero;

  always_comb begin
    determinant_zero = determinant_q == 8'h00;
    numerator1_zero = numerator1_q == 8'h00;
    numerator2_zero = numerator2_q == 8'h00;
    clean = &xi_zero_q;
    single = !xi_zero_q[1] && !xi_zero_q[2] && (span_q == 3'd2 || (span_q == 3'd3 && determinant_zero) || (span_q >= 3'd4 && determinant_zero && numerator1_zero));
    double = span_q >= 3'd4 && !determinant_zero && !numerator2_zero;
  end

  // scaled sigma
  always_ff @(posedge clk) begin
    if (clean) begin
      sigma <= {8'h00, 8'h00, 8'h01};
      length <= 2'd0;
    end else if (single) begin
      sigma <= {8'h00, xi2_q, xi1_q};
      length <= 2'd1;
    end else begin
      sigma <= {numerator2_q, numerator1_q, determinant_q};
      length <= 2'd2;
    end
    fail <= excess_q || !(clean || single || double);
  end

endmodule
