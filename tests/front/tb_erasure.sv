// Erasure-locator unit against a reference of Lambda and of the context store

module tb_erasure;

  int gf_exp [510];
  int gf_log [256];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // Lambda(x) = prod (1 + alpha^p x), multiplied out term by term
  function automatic bit [31:0] locator_of(bit [31:0] mask);
    int coef [5];
    coef = '{1, 0, 0, 0, 0};
    for (int p = 0; p < 32; p++) begin
      if (mask[p]) begin
        for (int i = 4; i > 0; i--)
          coef[i] = coef[i] ^ mul(gf_exp[p], coef[i - 1]);
      end
    end
    return {8'(coef[4]), 8'(coef[3]), 8'(coef[2]), 8'(coef[1])};
  endfunction

  logic        clk = 1'b0;
  logic        rst;
  logic        ers_start;
  logic [5:0]  ers_ctx;
  logic        ers_new;
  logic [31:0] ers_mask;
  logic        ers_done;
  logic [31:0] ers_lambda;
  logic        ers_ctx_empty;
  logic        ers_mask_mismatch;

  always #0.5 clk = ~clk;

  rsd_erasure u_erasure (
    .clk               (clk),
    .rst               (rst),
    .ers_start         (ers_start),
    .ers_ctx           (ers_ctx),
    .ers_new           (ers_new),
    .ers_mask          (ers_mask),
    .ers_done          (ers_done),
    .ers_lambda        (ers_lambda),
    .ers_ctx_empty     (ers_ctx_empty),
    .ers_mask_mismatch (ers_mask_mismatch)
  );

  int errors = 0;
  int requests = 0;
  int latency_max = 0;
  bit model_valid [64];
  bit [31:0] model_mask [64];

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endtask

  function automatic bit [31:0] random_mask();
    bit [31:0] mask = 0;
    int count = $urandom_range(4, 0);
    if ($urandom_range(7, 0) == 0)
      mask[31] = 1'b1;
    for (int i = 0; i < count; i++)
      mask[$urandom_range(31, 0)] = 1'b1;
    return mask;
  endfunction

  // one request, inputs change on the falling edge
  task automatic request(int ctx, bit is_new, bit [31:0] mask);
    int wait_cycles = 0;
    bit [31:0] want_lambda;
    bit want_empty;
    bit want_mismatch;

    if (is_new) begin
      want_lambda = locator_of(mask);
      want_empty = 1'b0;
      want_mismatch = 1'b0;
    end else begin
      want_empty = ~model_valid[ctx];
      want_lambda = want_empty ? 32'h0 : locator_of(model_mask[ctx]);
      want_mismatch = ~want_empty && (model_mask[ctx] != mask);
    end

    ers_start = 1'b1;
    ers_ctx = 6'(ctx);
    ers_new = is_new;
    ers_mask = mask;
    @(negedge clk);
    ers_start = 1'b0;
    ers_ctx = 6'($urandom);
    ers_new = 1'($urandom);
    ers_mask = $urandom;
    while (!ers_done && wait_cycles < 60) begin
      @(negedge clk);
      wait_cycles++;
    end
    wait_cycles++;
    if (wait_cycles > latency_max)
      latency_max = wait_cycles;
    if (wait_cycles > 40)
      fail($sformatf("ctx %0d answered after %0d cycles", ctx, wait_cycles));
    if (ers_lambda !== want_lambda || ers_ctx_empty !== want_empty || ers_mask_mismatch !== want_mismatch)
      fail($sformatf("ctx %0d new %0d mask %h: lambda %h empty %0d mismatch %0d, expected %h %0d %0d",
                     ctx, is_new, mask, ers_lambda, ers_ctx_empty, ers_mask_mismatch,
                     want_lambda, want_empty, want_mismatch));
    if (is_new) begin
      model_valid[ctx] = 1'b1;
      model_mask[ctx] = mask;
    end
    requests++;

    // the answer is a single pulse
    @(negedge clk);
    if (ers_done)
      fail("answer longer than one cycle");
  endtask

  // no answer may come without a request
  bit pending = 1'b0;

  always @(posedge clk) begin
    if (ers_start)
      pending = 1'b1;
    else if (ers_done && !pending)
      fail("answer without a request");
    else if (ers_done)
      pending = 1'b0;
  end

  initial begin
    int x;
    int ctx;
    bit [31:0] mask;

    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = x << 1;
      if ((x & 'h100) != 0)
        x = x ^ 'h11D;
    end

    ers_start = 1'b0;
    ers_ctx = 6'd0;
    ers_new = 1'b0;
    ers_mask = 32'd0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // every context is empty after reset
    for (int c = 0; c < 64; c++)
      request(c, 1'b0, random_mask());

    // fixed cases: no erasure, one at page 0, four at the top
    request(0, 1'b1, 32'h0000_0000);
    request(1, 1'b1, 32'h0000_0001);
    request(2, 1'b1, 32'hF000_0000);
    request(3, 1'b1, 32'h8000_0001);
    request(2, 1'b0, 32'hF000_0000);
    request(2, 1'b0, 32'hE000_0000);

    // random mix of new stripes and follow-ons, with matching and changed masks
    for (int k = 0; k < 3000; k++) begin
      ctx = $urandom_range(63, 0);
      if ($urandom_range(2, 0) == 0) begin
        request(ctx, 1'b1, random_mask());
      end else begin
        mask = model_mask[ctx];
        if ($urandom_range(3, 0) == 0)
          mask = random_mask();
        request(ctx, 1'b0, mask);
      end
    end

    // reset clears the valid bits
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int c = 0; c < 64; c++)
      model_valid[c] = 1'b0;
    for (int c = 0; c < 64; c++)
      request(c, 1'b0, model_mask[c]);

    $display("%0d requests, longest answer %0d cycles", requests, latency_max);
    if (errors == 0)
      $display("PASS tb_erasure");
    else
      $display("FAIL tb_erasure: %0d errors", errors);
    $finish;
  end

endmodule
