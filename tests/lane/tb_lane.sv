// Lane bench: rsd_lane alone against a textbook Berlekamp-Massey, Chien and Forney decoder

module tb_lane;

  timeunit 1ns;
  timeprecision 100ps;

  // latency budget of the lane
  localparam int LATENCY_LIMIT = 14;

  // stimulus kinds
  localparam int KIND_CODEWORD = 0;
  localparam int KIND_BEYOND = 1;
  localparam int KIND_THREE = 2;
  localparam int KIND_XI = 3;
  localparam int KIND_SWEEP = 4;
  localparam int KIND_NOISE = 5;
  localparam int KIND_VANISHING_P2 = 6;
  localparam int KIND_VANISHING_P4 = 7;
  localparam int KINDS = 8;

  string kind_name [KINDS] = '{"codeword", "beyond capability", "three errors", "Xi corner", "Xi sweep",
                               "random syndromes", "vanishing sigma_1", "vanishing sigma_2"};

  typedef struct packed {
    logic [5:0]  n;
    logic [2:0]  parity;
    logic [2:0]  erasures;
    logic [31:0] mask;
    logic [31:0] lambda;
  } params_t;

  typedef struct packed {
    logic            uncorrectable;
    logic [3:0][7:0] slot_value;
    logic [1:0]      rec_valid;
    logic [1:0][4:0] rec_page;
    logic [1:0][7:0] rec_value;
  } result_t;

  typedef struct packed {
    params_t     params;
    logic [31:0] synd;
    logic [10:0] column;
    logic        seg;
    int          kind;
    int          entry_edge;
    int          length;
    result_t     expected;
  } pending_t;

  typedef struct packed {
    params_t params;
    int      kind;
    int      n;
    int      parity;
    int      erasures;
    int      errors;
    int      count;
  } batch_t;

  typedef logic [8:0][7:0] poly_t;
  typedef logic [31:0][7:0] word_t;

  // lane under test
  logic             clk = 1'b0;
  logic             gate_enable = 1'b1;
  logic             lane_clk;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_seg = 1'b0;
  logic [10:0]      in_column = '0;
  logic [31:0]      in_synd = '0;
  logic [1:0][5:0]  seg_n = '0;
  logic [1:0][2:0]  seg_parity = '0;
  logic [1:0][2:0]  seg_erasures = '0;
  logic [1:0][31:0] seg_mask = '0;
  logic [1:0][31:0] seg_lambda = '0;
  logic             out_valid;
  logic             out_seg;
  logic [10:0]      out_column;
  logic             out_uncorrectable;
  logic [3:0][7:0]  out_slot_value;
  logic [1:0]       out_rec_valid;
  logic [1:0][4:0]  out_rec_page;
  logic [1:0][7:0]  out_rec_value;

  always #1 clk = ~clk;

  // The gate enable only changes while clk is low, as behind a clock-gate latch.
  assign lane_clk = clk & gate_enable;

  rsd_lane dut (
    .clk               (lane_clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_seg            (in_seg),
    .in_column         (in_column),
    .in_synd           (in_synd),
    .seg_n             (seg_n),
    .seg_parity        (seg_parity),
    .seg_erasures      (seg_erasures),
    .seg_mask          (seg_mask),
    .seg_lambda        (seg_lambda),
    .out_valid         (out_valid),
    .out_seg           (out_seg),
    .out_column        (out_column),
    .out_uncorrectable (out_uncorrectable),
    .out_slot_value    (out_slot_value),
    .out_rec_valid     (out_rec_valid),
    .out_rec_page      (out_rec_page),
    .out_rec_value     (out_rec_value)
  );

  // division unit alone, for the exhaustive inverse check
  logic [4:0]      unit_page = '0;
  logic [3:0][7:0] unit_omega = '0;
  logic [7:0]      unit_psi1 = '0;
  logic [7:0]      unit_psi3 = '0;
  logic [7:0]      unit_value;
  logic            unit_zero;

  rsd_lane_value unit (
    .clk             (clk),
    .page            (unit_page),
    .omega           (unit_omega),
    .psi1            (unit_psi1),
    .psi3            (unit_psi3),
    .value           (unit_value),
    .derivative_zero (unit_zero)
  );

  // random numbers
  // A bench-owned xorshift keeps the stimulus identical in every simulator for a given seed.
  logic [31:0] prng_state = 32'h2545F491;

  function automatic logic [31:0] random32();
    logic [31:0] x;
    x = prng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    prng_state = x;
    return x;
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [7:0] random_nonzero();
    return 8'(1 + below(255));
  endfunction

  // field arithmetic from log tables
  logic [7:0] exp_table [0:509];
  int         log_table [0:255];

  task automatic build_tables();
    logic [8:0] x;
    x = 9'h001;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = x[7:0];
      exp_table[i + 255] = x[7:0];
      log_table[x[7:0]] = i;
      x = x << 1;
      if (x[8]) x = x ^ 9'h11D;
    end
    log_table[0] = -1;
  endtask

  function automatic logic [7:0] mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) return 8'h00;
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic logic [7:0] inv(input logic [7:0] a);
    return exp_table[255 - log_table[a]];
  endfunction

  function automatic logic [7:0] alpha_power(input int k);
    return exp_table[((k % 255) + 255) % 255];
  endfunction

  function automatic poly_t poly_mul(input poly_t a, input poly_t b, input int terms);
    poly_t r;
    r = '0;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; i + j < terms && i + j < 9; j++) begin
        r[i + j] = r[i + j] ^ mul(a[i], b[j]);
      end
    end
    return r;
  endfunction

  function automatic logic [7:0] poly_eval(input poly_t a, input logic [7:0] x);
    logic [7:0] acc;
    acc = 8'h00;
    for (int i = 8; i >= 0; i--) begin
      acc = mul(acc, x) ^ a[i];
    end
    return acc;
  endfunction

  function automatic poly_t erasure_locator(input logic [31:0] mask);
    poly_t r;
    poly_t factor;
    r = '0;
    r[0] = 8'h01;
    for (int p = 0; p < 32; p++) begin
      if (mask[p]) begin
        factor = '0;
        factor[0] = 8'h01;
        factor[1] = alpha_power(p);
        r = poly_mul(r, factor, 9);
      end
    end
    return r;
  endfunction

  function automatic int popcount(input logic [31:0] bits);
    int c;
    c = 0;
    for (int i = 0; i < 32; i++) begin
      if (bits[i]) c++;
    end
    return c;
  endfunction

  // reference decoder
  // Plain Berlekamp-Massey on Xi_1..Xi_N, Chien search below n, Forney's formula at each root.
  // reference_length is the recurrence length L of the last call, or -1 where the locator fails.
  int reference_extra_records = 0;
  int reference_length = -1;

  function automatic result_t reference(input params_t prm, input logic [31:0] synd);
    result_t    res;
    poly_t      s;
    poly_t      lambda;
    poly_t      t;
    poly_t      sigma;
    poly_t      previous;
    poly_t      saved;
    poly_t      psi;
    poly_t      omega;
    int         f;
    int         parity;
    int         count;
    int         length;
    int         shift;
    int         records;
    logic [7:0] discrepancy;
    logic [7:0] last_discrepancy;
    logic [7:0] scale;
    logic [7:0] x_inverse;
    logic [7:0] derivative;
    logic [7:0] value;
    int         slot;

    res = '0;
    reference_length = -1;
    f = int'(prm.erasures);
    parity = int'(prm.parity);
    s = '0;
    for (int j = 0; j < 4; j++) begin
      s[j] = synd[8 * j +: 8];
    end
    lambda = '0;
    lambda[0] = 8'h01;
    for (int i = 1; i <= 4; i++) begin
      lambda[i] = prm.lambda[8 * (i - 1) +: 8];
    end
    t = poly_mul(s, lambda, 4);
    if (f > parity) begin
      res.uncorrectable = 1'b1;
      return res;
    end
    count = parity - f;

    sigma = '0;
    sigma[0] = 8'h01;
    previous = sigma;
    length = 0;
    shift = 1;
    last_discrepancy = 8'h01;
    for (int r = 0; r < count; r++) begin
      discrepancy = t[f + r];
      for (int i = 1; i <= length; i++) begin
        discrepancy = discrepancy ^ mul(sigma[i], t[f + r - i]);
      end
      if (discrepancy == 8'h00) begin
        shift++;
      end else begin
        saved = sigma;
        scale = mul(discrepancy, inv(last_discrepancy));
        for (int i = 0; i + shift < 9; i++) begin
          sigma[i + shift] = sigma[i + shift] ^ mul(scale, previous[i]);
        end
        if (2 * length <= r) begin
          length = r + 1 - length;
          previous = saved;
          last_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
      end
    end
    if (2 * length > count || sigma[length] == 8'h00) begin
      res.uncorrectable = 1'b1;
      return res;
    end
    reference_length = length;

    psi = poly_mul(sigma, lambda, 9);
    omega = poly_mul(s, psi, parity);
    records = 0;
    for (int p = 0; p < 32 && p < int'(prm.n); p++) begin
      x_inverse = alpha_power(-p);
      if (poly_eval(psi, x_inverse) == 8'h00) begin
        derivative = 8'h00;
        for (int k = 1; k < 9; k += 2) begin
          derivative = derivative ^ mul(psi[k], alpha_power(-p * (k - 1)));
        end
        if (derivative == 8'h00) begin
          res = '0;
          res.uncorrectable = 1'b1;
          return res;
        end
        value = mul(poly_eval(omega, x_inverse), inv(derivative));
        if (prm.mask[p]) begin
          slot = popcount(prm.mask & ((32'h1 << p) - 32'h1));
          if (slot < 4) res.slot_value[slot] = value;
        end else if (records < 2) begin
          res.rec_valid[records] = 1'b1;
          res.rec_page[records] = 5'(p);
          res.rec_value[records] = value;
          records++;
        end else begin
          reference_extra_records++;
        end
      end
    end
    return res;
  endfunction

  // stimulus helpers
  function automatic logic [31:0] random_mask(input int n, input int f);
    logic [31:0] mask;
    int          p;
    mask = '0;
    while (popcount(mask) < f) begin
      p = below(n);
      mask[p] = 1'b1;
    end
    return mask;
  endfunction

  function automatic params_t make_params(input int n, input int parity, input int f);
    params_t prm;
    poly_t   lambda;
    prm.n = 6'(n);
    prm.parity = 3'(parity);
    prm.erasures = 3'(f);
    prm.mask = random_mask(n, f);
    lambda = erasure_locator(prm.mask);
    prm.lambda = {lambda[4], lambda[3], lambda[2], lambda[1]};
    return prm;
  endfunction

  function automatic word_t random_codeword(input int n, input int parity);
    poly_t g;
    poly_t factor;
    word_t message;
    word_t word;
    g = '0;
    g[0] = 8'h01;
    for (int j = 1; j <= parity; j++) begin
      factor = '0;
      factor[0] = alpha_power(j);
      factor[1] = 8'h01;
      g = poly_mul(g, factor, 9);
    end
    message = '0;
    for (int i = 0; i < n - parity; i++) begin
      message[i] = 8'(random32());
    end
    word = '0;
    for (int i = 0; i < n - parity; i++) begin
      for (int j = 0; j <= parity; j++) begin
        word[i + j] = word[i + j] ^ mul(message[i], g[j]);
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] syndromes(input word_t word);
    logic [31:0] synd;
    logic [7:0]  sum;
    for (int j = 1; j <= 4; j++) begin
      sum = 8'h00;
      for (int p = 0; p < 32; p++) begin
        sum = sum ^ mul(word[p], alpha_power(j * p));
      end
      synd[8 * (j - 1) +: 8] = sum;
    end
    return synd;
  endfunction

  // S = T / Lambda mod x^4, so that the lane sees the wanted Forney syndromes
  function automatic logic [31:0] syndromes_for(input params_t prm, input poly_t t);
    poly_t lambda;
    poly_t reciprocal;
    poly_t s;
    lambda = '0;
    lambda[0] = 8'h01;
    for (int i = 1; i <= 4; i++) begin
      lambda[i] = prm.lambda[8 * (i - 1) +: 8];
    end
    reciprocal = '0;
    reciprocal[0] = 8'h01;
    for (int k = 1; k < 4; k++) begin
      for (int i = 1; i <= k; i++) begin
        reciprocal[k] = reciprocal[k] ^ mul(lambda[i], reciprocal[k - i]);
      end
    end
    s = poly_mul(t, reciprocal, 4);
    return {s[3], s[2], s[1], s[0]};
  endfunction

  // Xi vectors near the decision boundaries of the closed form
  function automatic poly_t corner_xi(input int count);
    poly_t      xi;
    logic [7:0] c;
    logic [7:0] r;
    logic [7:0] c2;
    logic [7:0] r2;
    int         pattern;
    xi = '0;
    c = random_nonzero();
    r = random_nonzero();
    c2 = random_nonzero();
    r2 = random_nonzero();
    pattern = below(9);
    for (int j = 1; j <= 4; j++) begin
      case (pattern)
        0: xi[j] = mul(c, alpha_power(log_table[r] * j));
        1: xi[j] = mul(c, alpha_power(log_table[r] * j));
        2: xi[j] = mul(c, alpha_power(log_table[r] * j)) ^ mul(c2, alpha_power(log_table[r2] * j));
        3: xi[j] = mul(c, alpha_power(log_table[r] * j)) ^ mul(c2, alpha_power(log_table[r2] * j));
        4: xi[j] = below(3) == 0 ? 8'h00 : (below(2) == 0 ? 8'h01 : random_nonzero());
        default: xi[j] = 8'(random32());
      endcase
    end
    case (pattern)
      1: xi[1 + below(4)] = below(2) == 0 ? 8'h00 : random_nonzero();
      3: xi[1 + below(4)] = below(2) == 0 ? 8'h00 : random_nonzero();
      5: begin
        // sigma_2 = 0: Xi_2 Xi_4 = Xi_3^2
        xi[2] = random_nonzero();
        xi[4] = mul(mul(xi[3], xi[3]), inv(xi[2]));
      end
      6: begin
        // zero determinant: Xi_1 Xi_3 = Xi_2^2
        xi[1] = random_nonzero();
        xi[3] = mul(mul(xi[2], xi[2]), inv(xi[1]));
      end
      7: begin
        xi[1] = 8'h00;
        xi[3] = 8'h00;
        xi[4] = 8'h00;
      end
      default: ;
    endcase
    for (int j = count + 1; j <= 4; j++) begin
      xi[j] = 8'h00;
    end
    return xi;
  endfunction

  // bench state
  int       errors = 0;
  int       lane_edges = 0;
  logic     edge_taken = 1'b0;
  logic     gating = 1'b0;
  int       measured_latency = -1;
  int       outstanding [2] = '{0, 0};
  int       columns_checked = 0;
  int       uncorrectable_seen = 0;
  int       records_seen = 0;
  int       kind_columns [KINDS] = '{default: 0};
  int       kind_uncorrectable [KINDS] = '{default: 0};
  int       truth_checked = 0;
  logic     inverse_done = 1'b0;
  int       length_count [3] = '{0, 0, 0};
  int       derivative_zero_count = 0;
  logic [1:0] length_before = '0;
  logic [10:0] next_column = '0;
  pending_t pending [$];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 12) $display("ERROR %s", text);
  endfunction

  function automatic string describe(input pending_t item);
    return $sformatf("column %0d seg %0d kind %0d n %0d P %0d f %0d mask %08x lambda %08x synd %08x",
                     item.column, item.seg, item.kind, item.params.n, item.params.parity,
                     item.params.erasures, item.params.mask, item.params.lambda, item.synd);
  endfunction

  function automatic string show(input result_t res);
    return $sformatf("unc %0d slots %02x %02x %02x %02x rec0 %0d:%0d=%02x rec1 %0d:%0d=%02x",
                     res.uncorrectable, res.slot_value[0], res.slot_value[1], res.slot_value[2],
                     res.slot_value[3], res.rec_valid[0], res.rec_page[0], res.rec_value[0],
                     res.rec_valid[1], res.rec_page[1], res.rec_value[1]);
  endfunction

  function automatic logic same(input result_t a, input result_t b);
    if (a.uncorrectable !== b.uncorrectable) return 1'b0;
    if (a.slot_value !== b.slot_value) return 1'b0;
    if (a.rec_valid !== b.rec_valid) return 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (a.rec_valid[r] && (a.rec_page[r] !== b.rec_page[r] || a.rec_value[r] !== b.rec_value[r])) return 1'b0;
    end
    return 1'b1;
  endfunction

  // outputs after one lane edge
  task automatic check_outputs();
    pending_t item;
    result_t  got;
    int       latency;
    if ($isunknown(out_valid)) begin
      fail($sformatf("out_valid unknown at edge %0d", lane_edges));
      return;
    end
    if (!out_valid) begin
      if (out_uncorrectable !== 1'b0 || out_rec_valid !== 2'b00) fail($sformatf("flags raised between columns, edge %0d", lane_edges));
      return;
    end
    if (pending.size() == 0) begin
      fail($sformatf("out_valid with no column inside, edge %0d", lane_edges));
      return;
    end
    item = pending.pop_front();
    outstanding[item.seg] = outstanding[item.seg] - 1;
    // cycles from the one with in_valid to the one with out_valid, counting the sampling edge
    latency = lane_edges - item.entry_edge + 1;
    if (measured_latency < 0) measured_latency = latency;
    if (latency != measured_latency) fail($sformatf("latency %0d, earlier %0d, %s", latency, measured_latency, describe(item)));
    got.uncorrectable = out_uncorrectable;
    got.slot_value = out_slot_value;
    got.rec_valid = out_rec_valid;
    got.rec_page = out_rec_page;
    got.rec_value = out_rec_value;
    if (out_column !== item.column || out_seg !== item.seg) begin
      fail($sformatf("column %0d seg %0d out of order, %s", out_column, out_seg, describe(item)));
    end
    if (!same(got, item.expected)) begin
      fail($sformatf("%s\n      expected %s\n      got      %s", describe(item), show(item.expected), show(got)));
    end
    for (int r = 0; r < 2; r++) begin
      if (out_rec_valid[r] && 6'(out_rec_page[r]) >= item.params.n) fail($sformatf("record names page %0d, %s", out_rec_page[r], describe(item)));
    end
    // L rides one stage ahead of the outputs, so it was read after the previous edge.
    if (item.length >= 0 && int'(length_before) != item.length) begin
      fail($sformatf("L %0d, expected %0d, %s", length_before, item.length, describe(item)));
    end
    columns_checked++;
    kind_columns[item.kind]++;
    if (out_uncorrectable) begin
      uncorrectable_seen++;
      kind_uncorrectable[item.kind]++;
    end
    records_seen += int'(out_rec_valid[0]) + int'(out_rec_valid[1]);
  endtask


  task automatic load(input logic seg, input params_t prm);
    if (outstanding[seg] != 0) fail($sformatf("bench reloads copy %0d with %0d columns inside", seg, outstanding[seg]));
    seg_n[seg] = prm.n;
    seg_parity[seg] = prm.parity;
    seg_erasures[seg] = prm.erasures;
    seg_mask[seg] = prm.mask;
    seg_lambda[seg] = prm.lambda;
  endtask

  // one column of a batch, with its syndromes and, where the errors are known, the true result
  task automatic make_column(input batch_t batch, input int index, output logic [31:0] synd,
                             output logic truth_known, output result_t truth);
    params_t     prm;
    word_t       word;
    word_t       received;
    poly_t       t;
    poly_t       xi;
    logic [31:0] used;
    int          n;
    int          parity;
    int          f;
    int          e;
    int          p;
    int          slot;
    int          digit;
    int          records;
    int          low;
    logic [7:0]  error_value;
    logic [7:0]  alphabet [6];

    prm = batch.params;
    n = int'(prm.n);
    parity = int'(prm.parity);
    f = int'(prm.erasures);
    truth_known = 1'b0;
    truth = '0;
    synd = '0;
    case (batch.kind)
      KIND_CODEWORD, KIND_BEYOND, KIND_THREE: begin
        if (batch.kind == KIND_BEYOND) begin
          low = (parity - f) / 2 + 1;
          e = low + below(3);
          if (e > n - f) e = n - f;
          if (e > 4) e = 4;
        end else begin
          e = batch.errors;
        end
        word = random_codeword(n, parity);
        received = word;
        slot = 0;
        for (p = 0; p < n; p++) begin
          if (prm.mask[p]) begin
            received[p] = 8'h00;
            truth.slot_value[slot] = word[p];
            slot++;
          end
        end
        used = prm.mask;
        if (batch.kind == KIND_THREE && index % 4 == 0 && n == 8) begin
          used = used | 32'h34;
        end
        while (popcount(used & ~prm.mask) < e) begin
          used[below(n)] = 1'b1;
        end
        records = 0;
        for (p = 0; p < n; p++) begin
          if (used[p] && !prm.mask[p]) begin
            error_value = random_nonzero();
            received[p] = received[p] ^ error_value;
            if (records < 2) begin
              truth.rec_valid[records] = 1'b1;
              truth.rec_page[records] = 5'(p);
              truth.rec_value[records] = error_value;
            end
            records++;
          end
        end
        synd = syndromes(received);
        truth_known = 2 * e + f <= parity;
      end
      KIND_XI, KIND_SWEEP: begin
        if (batch.kind == KIND_XI) begin
          xi = corner_xi(parity - f);
        end else begin
          alphabet = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h03};
          xi = '0;
          digit = index;
          for (int j = 1; j <= parity - f; j++) begin
            xi[j] = alphabet[digit % 6];
            digit = digit / 6;
          end
        end
        t = '0;
        for (int k = 0; k < 4; k++) begin
          t[k] = (k >= f && k < parity) ? xi[k - f + 1] : 8'(random32());
        end
        synd = syndromes_for(prm, t);
      end
      KIND_NOISE: begin
        synd = random32();
      end
      KIND_VANISHING_P2: begin
        // error 0x04 in page 0 and 0x01 in page 1: S_1 = 0x06, S_2 = 0x00
        word = '0;
        word[0] = 8'h04;
        word[1] = 8'h01;
        synd = syndromes(word);
      end
      KIND_VANISHING_P4: begin
        synd = {8'h00, 8'h00, 8'(index + 1), 8'h00};
      end
      default: ;
    endcase
  endtask


  function automatic batch_t make_batch(input int kind, input int n, input int parity, input int f,
                                        input int e, input int count);
    batch_t batch;
    batch.params = '0;
    batch.kind = kind;
    batch.n = n;
    batch.parity = parity;
    batch.erasures = f;
    batch.errors = e;
    batch.count = count;
    return batch;
  endfunction

  function automatic batch_t random_batch();
    int kind;
    int parity;
    int n;
    int f;
    int e;
    int pick;
    pick = below(100);
    parity = 1 + below(4);
    n = parity + 1 + below(32 - parity);
    f = below(parity + 1);
    e = below((parity - f) / 2 + 1);
    if (pick < 35) begin
      kind = KIND_CODEWORD;
    end else if (pick < 55) begin
      kind = KIND_BEYOND;
    end else if (pick < 65) begin
      kind = KIND_THREE;
      parity = 4;
      f = 0;
      e = 3;
      n = below(2) == 0 ? 8 : 20;
    end else if (pick < 85) begin
      kind = KIND_XI;
    end else if (pick < 95) begin
      kind = KIND_NOISE;
    end else begin
      // more erasures than parity
      kind = KIND_CODEWORD;
      parity = 1 + below(3);
      f = parity + 1 + below(4 - parity);
      n = f + 1 + below(32 - f);
      e = below(2);
    end
    return make_batch(kind, n, parity, f, e, 1 + below(40));
  endfunction


  // test plan
  batch_t batches [$];
  int     reset_chance = 0;
  int     reset_edges = 0;

  task automatic plan(input int phase);
    int sweep_count;
    int random_batches;
    random_batches = 0;
    gating = 1'b0;
    reset_chance = 0;
    case (phase)
      0: begin
        // reset, then every P, n, f and e with 2e + f <= P
        reset_edges = 4;
        for (int parity = 1; parity <= 4; parity++) begin
          for (int n = parity + 1; n <= 32; n++) begin
            for (int f = 0; f <= parity; f++) begin
              for (int e = 0; 2 * e + f <= parity; e++) begin
                batches.push_back(make_batch(KIND_CODEWORD, n, parity, f, e, 6));
              end
            end
          end
        end
      end
      1: begin
        // every Xi vector over a small alphabet, for every P and f
        for (int parity = 1; parity <= 4; parity++) begin
          for (int f = 0; f < parity; f++) begin
            sweep_count = 1;
            for (int j = 0; j < parity - f; j++) begin
              sweep_count = sweep_count * 6;
            end
            batches.push_back(make_batch(KIND_SWEEP, 6 + below(27), parity, f, 0, sweep_count));
          end
        end
      end
      2: begin
        // locators whose top coefficient vanishes, and three residual errors
        batches.push_back(make_batch(KIND_VANISHING_P2, 3 + below(30), 2, 0, 0, 8));
        batches.push_back(make_batch(KIND_VANISHING_P4, 5 + below(28), 4, 0, 0, 255));
        batches.push_back(make_batch(KIND_THREE, 8, 4, 0, 3, 200));
        batches.push_back(make_batch(KIND_THREE, 20, 4, 0, 3, 200));
      end
      3: begin
        random_batches = 600;
      end
      4: begin
        gating = 1'b1;
        random_batches = 200;
      end
      default: begin
        reset_chance = 300;
        random_batches = 200;
      end
    endcase
    for (int i = 0; i < random_batches; i++) begin
      batches.push_back(random_batch());
    end
  endtask

  // two-copy driver
  // Columns alternate between the copies. A copy is reloaded for its next batch only once all of
  // its columns have left the lane, while the other copy keeps streaming. Every call site below is
  // single, because the simulator inlines tasks.
  localparam int PHASES = 6;

  initial begin
    int          seed;
    batch_t      current [2];
    logic [1:0]  active;
    int          index [2];
    logic        preferred;
    logic        c;
    logic        waiting;
    int          idle_edges;
    logic [31:0] synd;
    logic        truth_known;
    result_t     truth;
    result_t     expected;
    pending_t    item;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng_state = prng_state ^ (32'(seed) * 32'h9E3779B9);
    if (prng_state == 0) prng_state = 32'h1;
    build_tables();
    waiting = 1'b0;
    preferred = 1'b0;

    for (int phase = 0; phase < PHASES; phase++) begin
      plan(phase);
      active = 2'b00;
      idle_edges = 0;
      while (batches.size() != 0 || active != 2'b00 || waiting || pending.size() != 0 || reset_edges != 0) begin

        // inputs for the next edge
        if (reset_edges == 0 && !waiting && reset_chance != 0 && below(reset_chance) == 0) begin
          reset_edges = 1 + below(3);
        end
        rst = reset_edges != 0;
        if (!waiting && !rst) begin
          for (int attempt = 0; attempt < 2 && !waiting; attempt++) begin
            c = attempt == 0 ? preferred : !preferred;
            if (!active[c] && outstanding[c] == 0 && batches.size() != 0) begin
              current[c] = batches.pop_front();
              current[c].params = make_params(current[c].n, current[c].parity, current[c].erasures);
              load(c, current[c].params);
              index[c] = 0;
              active[c] = 1'b1;
            end
            if (active[c]) begin
              make_column(current[c], index[c], synd, truth_known, truth);
              expected = reference(current[c].params, synd);
              item.length = reference_length;
              if (reference_length >= 0 && !expected.uncorrectable) length_count[reference_length]++;
              if (reference_length >= 0 && expected.uncorrectable) derivative_zero_count++;
              if (truth_known) begin
                truth_checked++;
                if (!same(expected, truth)) fail($sformatf("reference %s, truth %s, n %0d P %0d f %0d synd %08x",
                                                           show(expected), show(truth), current[c].params.n,
                                                           current[c].params.parity, current[c].params.erasures, synd));
              end
              if ((current[c].kind == KIND_VANISHING_P2 || current[c].kind == KIND_VANISHING_P4) && !expected.uncorrectable) begin
                fail($sformatf("reference passes syndromes %08x, whose locator has a vanishing top coefficient", synd));
              end
              item.params = current[c].params;
              item.synd = synd;
              item.column = next_column;
              item.seg = c;
              item.kind = current[c].kind;
              item.expected = expected;
              in_valid = 1'b1;
              in_seg = c;
              in_column = next_column;
              in_synd = synd;
              waiting = 1'b1;
              index[c]++;
              if (index[c] == current[c].count) active[c] = 1'b0;
              preferred = !c;
            end
          end
        end
        if (!waiting) begin
          in_valid = 1'b0;
          in_seg = below(2) == 1;
          in_column = 11'(random32());
          in_synd = random32();
        end

        // one clock period; the lane sees the edge only when the gate is open
        gate_enable = rst || !gating || below(100) < 70;
        @(posedge clk);
        edge_taken = gate_enable;
        @(negedge clk);
        if (edge_taken) begin
          lane_edges++;
          if (rst) begin
            pending.delete();
            outstanding[0] = 0;
            outstanding[1] = 0;
            reset_edges--;
          end
          check_outputs();
          length_before = dut.length_q[9];
          if (waiting) begin
            item.entry_edge = lane_edges;
            pending.push_back(item);
            outstanding[item.seg] = outstanding[item.seg] + 1;
            next_column = next_column + 11'd1;
            waiting = 1'b0;
            idle_edges = 0;
          end else begin
            idle_edges++;
          end
        end
        if (idle_edges > 100) begin
          fail($sformatf("%0d columns never came out", pending.size()));
          pending.delete();
          outstanding[0] = 0;
          outstanding[1] = 0;
        end
      end
    end

    // summary
    $display("columns %0d, uncorrectable %0d, records %0d, checked against the injected errors %0d",
             columns_checked, uncorrectable_seen, records_seen, truth_checked);
    $display("corrected with L = 0, 1, 2: %0d, %0d, %0d; uncorrectable at a root where Psi' = 0: %0d",
             length_count[0], length_count[1], length_count[2], derivative_zero_count);
    for (int k = 0; k < KINDS; k++) begin
      $display("kind %s: columns %0d, uncorrectable %0d", kind_name[k], kind_columns[k], kind_uncorrectable[k]);
    end
    if (reference_extra_records != 0) $display("reference found more than two residual roots %0d times", reference_extra_records);
    if (!inverse_done) fail("inverse check did not finish");
    if (measured_latency < 0 || measured_latency > LATENCY_LIMIT) fail($sformatf("latency %0d", measured_latency));
    if (measured_latency != dut.STAGES) fail($sformatf("measured latency %0d, LANE_LATENCY %0d", measured_latency, dut.STAGES));
    $display("FIGURE lane_latency %0d", measured_latency);
    if (errors == 0) begin
      $display("LANE PASS");
      $finish;
    end else begin
      $display("LANE FAIL (%0d errors)", errors);
      $fatal(1, "lane bench failed");
    end
  end

  // exhaustive check of the division through the subfield, beside the main run
  initial begin
    unit_omega = {8'h00, 8'h00, 8'h00, 8'h01};
    unit_psi3 = 8'h00;
    for (int d = 0; d < 256; d++) begin
      unit_psi1 = 8'(d);
      repeat (3) @(negedge clk);
      if (d == 0 && (!unit_zero || unit_value != 8'h00)) fail("zero derivative not flagged");
      if (d != 0 && (unit_zero || mul(unit_value, 8'(d)) != 8'h01)) fail($sformatf("1/%02x read %02x", d, unit_value));
    end
    inverse_done = 1'b1;
  end

endmodule
