// Solver lane. A column that enters with in_valid leaves with out_valid ten cycles later,
// one column per cycle, with its rebuilt erased bytes and its correction records. The error locator
// is a closed form of the Berlekamp-Massey result kept scaled by its denominator, because neither the
// roots of Psi nor Omega/Psi' depend on that scale, so the only divisions are the four at the roots.
// Segment parameters are read again at each stage that needs them, through the segment bit of the column.

module rsd_lane
  import rsd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_seg,
  input  logic [10:0]      in_column,
  input  logic [31:0]      in_synd,
  input  logic [1:0][5:0]  seg_n,
  input  logic [1:0][2:0]  seg_parity,
  input  logic [1:0][2:0]  seg_erasures,
  input  logic [1:0][31:0] seg_mask,
  input  logic [1:0][31:0] seg_lambda,
  output logic             out_valid,
  output logic             out_seg,
  output logic [10:0]      out_column,
  output logic             out_uncorrectable,
  output logic [3:0][7:0]  out_slot_value,
  output logic [1:0]       out_rec_valid,
  output logic [1:0][4:0]  out_rec_page,
  output logic [1:0][7:0]  out_rec_value
);

  localparam int STAGES = 10;

  // valid, segment and column
  logic [STAGES:1]       valid_q;
  logic [STAGES:1]       seg_q;
  logic [STAGES:1][10:0] column_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    seg_q <= {seg_q[STAGES-1:1], in_seg};
    column_q <= {column_q[STAGES-1:1], in_column};
  end

  assign out_valid = valid_q[STAGES];
  assign out_seg = seg_q[STAGES];
  assign out_column = column_q[STAGES];

  // stage 1: Forney syndromes T = S Lambda mod x^4
  // N = P - f and the f > P test are taken here, so that the syndrome select of stage 2 starts from registers.
  logic [3:0][7:0] syndrome;
  logic [4:0][7:0] locator_in;
  logic [3:0][7:0] forney;
  logic [3:0][7:0] forney_q [1:3];
  logic [2:0]      erasures_q1;
  logic [2:0]      span_q1;
  logic            excess_q1;

  always_comb begin
    syndrome = in_synd;
    locator_in = {seg_lambda[in_seg], 8'h01};
    for (int k = 0; k < 4; k++) begin
      forney[k] = 8'h00;
      for (int i = 0; i <= k; i++) begin
        forney[k] = forney[k] ^ gf_mul(syndrome[k - i], locator_in[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    forney_q[1] <= forney;
    forney_q[2] <= forney_q[1];
    forney_q[3] <= forney_q[2];
    erasures_q1 <= seg_erasures[in_seg];
    span_q1 <= seg_parity[in_seg] - seg_erasures[in_seg];
    excess_q1 <= seg_erasures[in_seg] > seg_parity[in_seg];
  end

  // stages 2 and 3: error locator
  logic [2:0][7:0] sigma_q3;
  logic [1:0]      length_q3;
  logic            fail_q3;

  rsd_lane_locator u_locator (
    .clk      (clk),
    .forney   (forney_q[1]),
    .erasures (erasures_q1),
    .span     (span_q1),
    .excess   (excess_q1),
    .sigma    (sigma_q3),
    .length   (length_q3),
    .fail     (fail_q3)
  );

  // stage 4: errata locator Psi = sigma Lambda and evaluator Omega = T sigma mod x^P
  // Omega is taken from T rather than S, since S Lambda sigma and T sigma agree below x^4.
  logic [4:0][7:0] locator;
  logic [2:0]      parity;
  logic [4:0][7:0] psi;
  logic [3:0][7:0] omega;

  always_comb begin
    locator = {seg_lambda[seg_q[3]], 8'h01};
    parity = seg_parity[seg_q[3]];
    for (int k = 0; k < 5; k++) begin
      psi[k] = 8'h00;
      for (int i = 0; i < 3; i++) begin
        if (k >= i) psi[k] = psi[k] ^ gf_mul(sigma_q3[i], locator[k - i]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      omega[k] = 8'h00;
      for (int i = 0; i < 3; i++) begin
        if (k >= i && k < int'(parity)) omega[k] = omega[k] ^ gf_mul(forney_q[3][k - i], sigma_q3[i]);
      end
    end
  end

  logic [4:0][7:0] psi_q4;
  logic [3:0][7:0] omega_q [4:7];
  logic [7:0]      psi1_q [5:7];
  logic [7:0]      psi3_q [5:7];

  always_ff @(posedge clk) begin
    psi_q4 <= psi;
    omega_q[4] <= omega;
    for (int s = 5; s <= 7; s++) begin
      omega_q[s] <= omega_q[s - 1];
    end
    psi1_q[5] <= psi_q4[1];
    psi3_q[5] <= psi_q4[3];
    for (int s = 6; s <= 7; s++) begin
      psi1_q[s] <= psi1_q[s - 1];
      psi3_q[s] <= psi3_q[s - 1];
    end
  end

  // Fail and L ride along to the error-value stages. L + f is the degree of Psi, which is what a
  // root count would be compared with there.
  logic       fail_q [4:9];
  logic [1:0] length_q [4:9];

  always_ff @(posedge clk) begin
    fail_q[4] <= fail_q3;
    length_q[4] <= length_q3;
    for (int s = 5; s <= 9; s++) begin
      fail_q[s] <= fail_q[s - 1];
      length_q[s] <= length_q[s - 1];
    end
  end

  // stages 5 to 7: root search and root points
  logic [3:0]      point_valid_q7;
  logic [3:0]      point_erased_q7;
  logic [3:0][4:0] point_page_q7;

  rsd_lane_search u_search (
    .clk          (clk),
    .psi          (psi_q4),
    .pages        (seg_n[seg_q[4]]),
    .mask         (seg_mask[seg_q[6]]),
    .point_valid  (point_valid_q7),
    .point_erased (point_erased_q7),
    .point_page   (point_page_q7)
  );

  // stages 8 to 10: error values
  logic [3:0][7:0] value;
  logic [3:0]      derivative_zero;

  for (genvar k = 0; k < 4; k++) begin : g_value
    rsd_lane_value u_value (
      .clk             (clk),
      .page            (point_page_q7[k]),
      .omega           (omega_q[7]),
      .psi1            (psi1_q[7]),
      .psi3            (psi3_q[7]),
      .value           (value[k]),
      .derivative_zero (derivative_zero[k])
    );
  end

  logic [3:0]      point_valid_q [8:9];
  logic [3:0]      point_erased_q [8:9];
  logic [3:0][4:0] point_page_q [8:9];

  always_ff @(posedge clk) begin
    point_valid_q[8] <= point_valid_q7;
    point_erased_q[8] <= point_erased_q7;
    point_page_q[8] <= point_page_q7;
    point_valid_q[9] <= point_valid_q[8];
    point_erased_q[9] <= point_erased_q[8];
    point_page_q[9] <= point_page_q[8];
  end

  // stage 10: route to slots and records
  // An erased point goes to the slot counted by the erased points below it, which is the number of
  // erased pages below it, because every erased page of a correctable column is a root. At most two
  // points of a correctable column lie on other pages, as they are roots of sigma.
  logic            uncorrectable;
  logic [3:0][7:0] slot_value;
  logic [1:0]      rec_valid;
  logic [1:0][4:0] rec_page;
  logic [1:0][7:0] rec_value;
  logic [1:0]      erased_before;
  logic            kept_before;
  logic            rebuilt;
  logic            corrected;

  always_comb begin
    uncorrectable = fail_q[9] || |(point_valid_q[9] & derivative_zero);
    slot_value = '0;
    rec_valid = '0;
    rec_page = '0;
    rec_value = '0;
    erased_before = 2'd0;
    kept_before = 1'b0;
    for (int k = 0; k < 4; k++) begin
      rebuilt = point_valid_q[9][k] && point_erased_q[9][k];
      corrected = point_valid_q[9][k] && !point_erased_q[9][k];
      if (rebuilt) slot_value[erased_before] = value[k];
      if (corrected) rec_valid[kept_before] = 1'b1;
      if (corrected) rec_page[kept_before] = point_page_q[9][k];
      if (corrected) rec_value[kept_before] = value[k];
      if (rebuilt) erased_before = erased_before + 2'd1;
      if (corrected) kept_before = 1'b1;
    end
    if (uncorrectable) begin
      slot_value = '0;
      rec_valid = '0;
    end
  end

  // The flags are qualified with valid and reset like it, so that they stay low between columns.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_uncorrectable <= 1'b0;
      out_rec_valid <= '0;
    end else begin
      out_uncorrectable <= uncorrectable && valid_q[STAGES-1];
      out_rec_valid <= rec_valid & {2{valid_q[STAGES-1]}};
    end
  end

  always_ff @(posedge clk) begin
    out_slot_value <= slot_value;
    out_rec_page <= rec_page;
    out_rec_value <= rec_value;
  end

endmodule
