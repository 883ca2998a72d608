// Error value Omega(X^-1) / Psi'(X^-1) at one root X = alpha^p, over two stages and the lane's output stage.
// We divide through the subfield GF(16). With d the derivative and c = d^16, the norm d c = d^17 lies
// in GF(16), so 1/d = c / d^17 and the only table left is the inverse over the 15 subfield elements,
// which differ in their low four bits. A zero derivative gives a zero norm and a zero value.

module rsd_lane_value
  import rsd_pkg::*;
(
  input  logic            clk,
  input  logic [4:0]      page,
  input  logic [3:0][7:0] omega,
  input  logic [7:0]      psi1,
  input  logic [7:0]      psi3,
  output logic [7:0]      value,
  output logic            derivative_zero
);

  // alpha^(-j p) for j = 1..3, p = 0..31
  typedef logic [2:0][31:0][7:0] power_table_t;

  function automatic power_table_t inverse_powers();
    power_table_t table_value;
    for (int j = 1; j <= 3; j++) begin
      for (int p = 0; p < 32; p++) begin
        table_value[j - 1][p] = gf_alpha_pow(255 * 3 - j * p);
      end
    end
    inverse_powers = table_value;
  endfunction

  // alpha^(16 i), the images of the basis under a -> a^16
  typedef logic [7:0][7:0] basis_t;

  function automatic basis_t frobenius_basis();
    basis_t basis;
    for (int i = 0; i < 8; i++) begin
      basis[i] = gf_alpha_pow(16 * i);
    end
    frobenius_basis = basis;
  endfunction

  // inverse of alpha^(17 k), addressed by its low four bits
  typedef logic [15:0][7:0] subfield_table_t;

  function automatic subfield_table_t subfield_inverse();
    subfield_table_t table_value;
    logic [7:0]      element;
    table_value = '0;
    for (int k = 0; k < 15; k++) begin
      element = gf_alpha_pow(17 * k);
      table_value[element[3:0]] = gf_alpha_pow(255 - 17 * k);
    end
    subfield_inverse = table_value;
  endfunction

  localparam power_table_t INVERSE_POWER = inverse_powers();
  localparam basis_t FROBENIUS = frobenius_basis();
  localparam subfield_table_t SUBFIELD_INVERSE = subfield_inverse();

  // evaluate numerator and derivative
  logic [2:0][7:0] power;
  logic [7:0]      numerator_q;
  logic [7:0]      derivative_q;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      power[j] = INVERSE_POWER[j][page];
    end
  end

  always_ff @(posedge clk) begin
    numerator_q <= omega[0] ^ gf_mul(omega[1], power[0]) ^ gf_mul(omega[2], power[1]) ^ gf_mul(omega[3], power[2]);
    derivative_q <= psi1 ^ gf_mul(psi3, power[1]);
  end

  // norm to the subfield
  logic [7:0] conjugate;
  logic [7:0] norm;
  logic [7:0] weighted_q;
  logic [3:0] norm_q;

  always_comb begin
    conjugate = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (derivative_q[i]) conjugate = conjugate ^ FROBENIUS[i];
    end
    norm = gf_mul(derivative_q, conjugate);
  end

  always_ff @(posedge clk) begin
    weighted_q <= gf_mul(numerator_q, conjugate);
    norm_q <= norm[3:0];
  end

  // divide
  always_comb begin
    value = gf_mul(weighted_q, SUBFIELD_INVERSE[norm_q]);
    derivative_zero = norm_q == 4'h0;
  end

endmodule
