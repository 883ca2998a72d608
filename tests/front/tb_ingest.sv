// Ingest, accumulator, syndrome memory and erasure unit against a reference of the syndromes

module tb_ingest;

  import rsd_pkg::*;

  // GF(2^8) tables of the bench's own, polynomial 0x11D
  int gf_exp [510];
  int gf_log [256];

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int alpha_pow(int e);
    return gf_exp[e % 255];
  endfunction

  function automatic bit [31:0] locator_of(bit [31:0] mask);
    int coef [5];
    coef = '{1, 0, 0, 0, 0};
    for (int p = 0; p < 32; p++) begin
      if (mask[p]) begin
        for (int i = 4; i > 0; i--)
          coef[i] = coef[i] ^ mul(alpha_pow(p), coef[i - 1]);
      end
    end
    return {8'(coef[4]), 8'(coef[3]), 8'(coef[2]), 8'(coef[1])};
  endfunction

  function automatic int ones(bit [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // segment under test
  class Segment;
    int ctx;
    bit is_new;
    int n;
    int p;
    int tag;
    bit [31:0] mask;
    bit [127:0] reserved;
    bit desc_last;
    bit [127:0] data [$];
    bit [7:0] user [$];
    bit last [$];
    string kind;
    int cause;
    bit [31:0] lambda;
    bit [31:0] synd [2048];

    function bit [127:0] desc_word();
      bit [127:0] word;
      word = reserved;
      word[5:0] = 6'(ctx);
      word[7] = is_new;
      word[13:8] = 6'(n);
      word[18:16] = 3'(p);
      word[30:24] = 7'(tag);
      word[63:32] = mask;
      return word;
    endfunction
  endclass

  // design
  logic         clk = 1'b0;
  logic         rst;
  logic [127:0] s_axis_tdata;
  logic [7:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         acc_valid;
  logic         acc_bank;
  logic [6:0]   acc_addr;
  logic         acc_first;
  logic [31:0]  acc_coef;
  logic [127:0] acc_data;
  logic         ers_start;
  logic [5:0]   ers_ctx;
  logic         ers_new;
  logic [31:0]  ers_mask;
  logic         ers_done;
  logic [31:0]  ers_lambda;
  logic         ers_ctx_empty;
  logic         ers_mask_mismatch;
  logic [1:0]   bank_full;
  bank_desc_t [1:0] bank_desc;
  logic [1:0]   bank_release;
  logic [7:0]       mem_rd_en;
  logic [7:0]       mem_rd_bank;
  logic [7:0][6:0]  mem_rd_addr;
  logic [7:0][63:0] mem_rd_data;
  logic [7:0]       mem_wr_en;
  logic [7:0]       mem_wr_bank;
  logic [7:0][6:0]  mem_wr_addr;
  logic [7:0][63:0] mem_wr_data;
  logic [7:0]       sol_rd_en;
  logic             sol_rd_bank;
  logic [6:0]       sol_rd_addr;
  logic [7:0][63:0] sol_rd_data;

  always #0.5 clk = ~clk;

  rsd_ingest u_ingest (
    .clk               (clk),
    .rst               (rst),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .acc_valid         (acc_valid),
    .acc_bank          (acc_bank),
    .acc_addr          (acc_addr),
    .acc_first         (acc_first),
    .acc_coef          (acc_coef),
    .acc_data          (acc_data),
    .ers_start         (ers_start),
    .ers_ctx           (ers_ctx),
    .ers_new           (ers_new),
    .ers_mask          (ers_mask),
    .ers_done          (ers_done),
    .ers_lambda        (ers_lambda),
    .ers_ctx_empty     (ers_ctx_empty),
    .ers_mask_mismatch (ers_mask_mismatch),
    .bank_full         (bank_full),
    .bank_desc         (bank_desc),
    .bank_release      (bank_release)
  );

  rsd_accum u_accum (
    .clk         (clk),
    .rst         (rst),
    .acc_valid   (acc_valid),
    .acc_bank    (acc_bank),
    .acc_addr    (acc_addr),
    .acc_first   (acc_first),
    .acc_coef    (acc_coef),
    .acc_data    (acc_data),
    .mem_rd_en   (mem_rd_en),
    .mem_rd_bank (mem_rd_bank),
    .mem_rd_addr (mem_rd_addr),
    .mem_rd_data (mem_rd_data),
    .mem_wr_en   (mem_wr_en),
    .mem_wr_bank (mem_wr_bank),
    .mem_wr_addr (mem_wr_addr),
    .mem_wr_data (mem_wr_data)
  );

  rsd_synd_mem u_synd_mem (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .acc_rd_en   (mem_rd_en),
    .acc_rd_bank (mem_rd_bank),
    .acc_rd_addr (mem_rd_addr),
    .acc_rd_data (mem_rd_data),
    .acc_wr_en   (mem_wr_en),
    .acc_wr_bank (mem_wr_bank),
    .acc_wr_addr (mem_wr_addr),
    .acc_wr_data (mem_wr_data),
    .sol_rd_en   (sol_rd_en),
    .sol_rd_bank (sol_rd_bank),
    .sol_rd_addr (sol_rd_addr),
    .sol_rd_data (sol_rd_data)
  );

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

  // bookkeeping
  int errors = 0;
  longint cycle = 0;
  Segment expected [$];
  longint last_beat_cycle [$];
  int latency_min = 1 << 30;
  int latency_max = 0;
  int checked_good = 0;
  int checked_failed = 0;
  int cause_seen [10];
  bit ctx_valid [64];
  bit [31:0] ctx_mask [64];
  int ers_expected = 0;
  int ers_started = 0;
  int release_delay_max = 40;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // reference cause, and the context store as the design must keep it
  function automatic int reference_cause(Segment s);
    int k;
    int position;
    int current;
    int index;
    bit [31:0] seen;
    bit segment_end;
    bit [31:0] below_n;
    below_n = (s.n >= 32) ? 32'hFFFF_FFFF : ((32'd1 << s.n) - 1);
    if (s.p == 0 || s.p > 4 || s.n < s.p + 1 || s.n > 32 || (s.mask & ~below_n) != 0)
      return 9;
    if (ones(s.mask) > s.p)
      return 8;
    if (!s.is_new && !ctx_valid[s.ctx])
      return 6;
    if (!s.is_new && ctx_mask[s.ctx] != s.mask)
      return 7;
    if (s.desc_last)
      return 1;
    seen = 0;
    current = -1;
    for (int i = 0; i < s.data.size(); i++) begin
      k = i / 128;
      position = i % 128;
      segment_end = (position == 127) && (k == s.n - 1);
      if (s.last[i] && !segment_end)
        return 1;
      if (!s.last[i] && segment_end)
        return 2;
      index = int'(s.user[i]);
      if (position == 0) begin
        if (index < 32 && seen[index[4:0]])
          return 3;
        if (index >= s.n)
          return 4;
        seen[index[4:0]] = 1'b1;
        current = index;
      end else if (index != current) begin
        return 5;
      end
    end
    return 0;
  endfunction

  function automatic void settle(Segment s);
    bit passes;
    passes = s.p >= 1 && s.p <= 4 && s.n >= s.p + 1 && s.n <= 32 && ones(s.mask) <= s.p;
    if (passes && s.n < 32)
      passes = (s.mask >> s.n) == 0;
    s.cause = reference_cause(s);
    if (passes)
      ers_expected++;
    if (s.is_new && passes) begin
      ctx_valid[s.ctx] = 1'b1;
      ctx_mask[s.ctx] = s.mask;
    end
    s.lambda = locator_of(s.mask);
    if (s.cause == 0) begin
      for (int c = 0; c < 2048; c++)
        s.synd[c] = 0;
      for (int i = 0; i < s.data.size(); i++) begin
        int page = int'(s.user[i]);
        if (!s.mask[page[4:0]]) begin
          for (int k = 0; k < 16; k++) begin
            int column = 16 * (i % 128) + k;
            int value = int'(s.data[i][8 * k +: 8]);
            for (int j = 1; j <= 4; j++)
              s.synd[column][8 * (j - 1) +: 8] ^= 8'(mul(value, alpha_pow(j * page)));
          end
        end
      end
    end
  endfunction

  // segment generation
  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [31:0] random_mask(int n, int count);
    bit [31:0] mask = 0;
    while (ones(mask) < count)
      mask[$urandom_range(n - 1, 0)] = 1'b1;
    return mask;
  endfunction

  function automatic void add_pages(Segment s, int order [$]);
    foreach (order[k]) begin
      for (int b = 0; b < 128; b++) begin
        s.data.push_back(random_word());
        s.user.push_back(8'(order[k]));
        s.last.push_back(1'b0);
      end
    end
    if (s.last.size() > 0)
      s.last[s.last.size() - 1] = 1'b1;
  endfunction

  function automatic void page_order(int n, ref int order [$]);
    order.delete();
    for (int k = 0; k < n; k++)
      order.push_back(k);
    order.shuffle();
  endfunction

  function automatic int pick_n(int p, int largest);
    if ($urandom_range(1, 0) == 0)
      return $urandom_range((p + 4 > largest) ? largest : p + 4, p + 1);
    return $urandom_range(largest, p + 1);
  endfunction

  function automatic Segment good_segment(int largest);
    Segment s = new();
    int order [$];
    int candidates [$];
    s.kind = "good";
    s.tag = $urandom_range(127, 0);
    s.reserved = random_word();
    s.desc_last = 1'b0;
    for (int c = 0; c < 62; c++)
      if (ctx_valid[c] && ones(ctx_mask[c]) <= 4)
        candidates.push_back(c);
    if (candidates.size() > 0 && $urandom_range(2, 0) == 0) begin
      int high = 0;
      s.is_new = 1'b0;
      s.ctx = candidates[$urandom_range(candidates.size() - 1, 0)];
      s.mask = ctx_mask[s.ctx];
      for (int b = 0; b < 32; b++)
        if (s.mask[b])
          high = b + 1;
      s.p = $urandom_range(4, (ones(s.mask) > 1) ? ones(s.mask) : 1);
      s.n = pick_n(s.p, largest);
      if (s.n < high)
        s.n = high;
      if (s.n < s.p + 1)
        s.n = s.p + 1;
    end else begin
      s.is_new = 1'b1;
      s.ctx = $urandom_range(61, 0);
      s.p = $urandom_range(4, 1);
      s.n = pick_n(s.p, largest);
      s.mask = random_mask(s.n, $urandom_range(s.p, 0));
    end
    page_order(s.n, order);
    add_pages(s, order);
    return s;
  endfunction

  function automatic Segment error_segment(int kind);
    Segment s;
    int order [$];
    int victim;
    s = good_segment(12);
    case (kind)
      0: begin
        s.kind = "early tlast on a data beat";
        victim = $urandom_range(s.data.size() - 2, 0);
        s.last[victim] = 1'b1;
        while (s.data.size() > victim + 1) begin
          void'(s.data.pop_back());
          void'(s.user.pop_back());
          void'(s.last.pop_back());
        end
      end
      1: begin
        s.kind = "tlast on the descriptor";
        s.desc_last = 1'b1;
        s.data.delete();
        s.user.delete();
        s.last.delete();
      end
      2: begin
        s.kind = "missing page";
        for (int b = 0; b < 128; b++) begin
          void'(s.data.pop_back());
          void'(s.user.pop_back());
          void'(s.last.pop_back());
        end
        s.last[s.last.size() - 1] = 1'b1;
      end
      3: begin
        s.kind = "late tlast";
        s.last[s.last.size() - 1] = 1'b0;
        victim = $urandom_range(300, 1);
        for (int b = 0; b < victim; b++) begin
          s.data.push_back(random_word());
          s.user.push_back(8'($urandom));
          s.last.push_back(1'b0);
        end
        s.last[s.last.size() - 1] = 1'b1;
      end
      4: begin
        s.kind = "repeated page";
        victim = $urandom_range(s.n - 1, 1);
        order.push_back(int'(s.user[128 * $urandom_range(victim - 1, 0)]));
        for (int b = 0; b < 128; b++)
          s.user[128 * victim + b] = 8'(order[0]);
      end
      5: begin
        s.kind = "page out of range";
        victim = $urandom_range(s.n - 1, 0);
        order.push_back($urandom_range(1, 0) != 0 ? $urandom_range(31, s.n) : $urandom_range(255, 32));
        for (int b = 0; b < 128; b++)
          s.user[128 * victim + b] = 8'(order[0]);
      end
      6: begin
        s.kind = "page switch";
        victim = $urandom_range(s.data.size() - 1, 0);
        if (victim % 128 == 0)
          victim++;
        s.user[victim] = s.user[victim] ^ 8'($urandom_range(255, 1));
      end
      7: begin
        s.kind = "context empty";
        s.is_new = 1'b0;
        s.ctx = 63;
      end
      8: begin
        s.kind = "mask mismatch";
        s.is_new = 1'b0;
        s.ctx = 63;
        for (int c = 0; c < 62; c++)
          if (ctx_valid[c] && ones(ctx_mask[c]) <= 4)
            s.ctx = c;
        s.p = 4;
        s.n = 32;
        s.mask = ctx_mask[s.ctx];
        if (ones(s.mask) == 4)
          s.mask = s.mask & (s.mask - 1);
        else
          s.mask[$urandom_range(31, 0)] ^= 1'b1;
        s.data.delete();
        s.user.delete();
        s.last.delete();
        page_order(s.n, order);
        add_pages(s, order);
      end
      9: begin
        s.kind = "too many erasures";
        s.mask = random_mask(s.n, (s.p + 1 < s.n) ? s.p + 1 : s.n);
      end
      10: begin
        s.kind = "bad parity count";
        s.p = $urandom_range(1, 0) != 0 ? 0 : $urandom_range(7, 5);
      end
      11: begin
        s.kind = "bad page count";
        s.n = $urandom_range(1, 0) != 0 ? $urandom_range(s.p, 0) : $urandom_range(63, 33);
      end
      12: begin
        s.kind = "mask bit at or above n";
        if (s.n < 32) begin
          s.mask[$urandom_range(31, s.n)] = 1'b1;
          s.mask[$urandom_range(s.n - 1, 0)] = 1'b0;
        end else begin
          s.p = 0;
        end
      end
      13: begin
        s.kind = "bad descriptor with tlast on it";
        s.p = 0;
        s.desc_last = 1'b1;
        s.data.delete();
        s.user.delete();
        s.last.delete();
      end
      14: begin
        s.kind = "too many erasures and a page switch";
        s.mask = random_mask(s.n, (s.p + 1 < s.n) ? s.p + 1 : s.n);
        // beat 1 meets the descriptor verdict when no gap comes between
        s.user[1] = s.user[1] ^ 8'h01;
      end
      16: begin
        s.kind = "repeated page with tlast on its first beat";
        victim = $urandom_range(s.n - 1, 1);
        order.push_back(int'(s.user[0]));
        for (int b = 0; b < 128; b++)
          s.user[128 * victim + b] = 8'(order[0]);
        s.last[128 * victim] = 1'b1;
        while (s.data.size() > 128 * victim + 1) begin
          void'(s.data.pop_back());
          void'(s.user.pop_back());
          void'(s.last.pop_back());
        end
      end
      17: begin
        s.kind = "late tlast and a page switch on the last beat";
        s.last[s.last.size() - 1] = 1'b0;
        s.user[s.user.size() - 1] ^= 8'h01;
        s.data.push_back(random_word());
        s.user.push_back(8'($urandom));
        s.last.push_back(1'b1);
      end
      18: begin
        s.kind = "page out of range with tlast on its first beat";
        s.user[0] = 8'($urandom_range(255, s.n));
        s.last[0] = 1'b1;
        while (s.data.size() > 1) begin
          void'(s.data.pop_back());
          void'(s.user.pop_back());
          void'(s.last.pop_back());
        end
      end
      19: begin
        s.kind = "mask mismatch with tlast on the descriptor";
        s.is_new = 1'b0;
        s.ctx = 63;
        for (int c = 0; c < 62; c++)
          if (ctx_valid[c] && ones(ctx_mask[c]) < 4)
            s.ctx = c;
        s.p = 4;
        s.n = 32;
        s.mask = ctx_mask[s.ctx] ^ 32'h8000_0000;
        s.desc_last = 1'b1;
        s.data.delete();
        s.user.delete();
        s.last.delete();
      end
      20: begin
        s.kind = "context empty and a page switch on beat 4";
        s.is_new = 1'b0;
        s.ctx = 63;
        s.user[4] = s.user[4] ^ 8'h02;
      end
      default: begin
        s.kind = "context empty and early tlast";
        s.is_new = 1'b0;
        s.ctx = 63;
        s.last[0] = 1'b1;
        while (s.data.size() > 1) begin
          void'(s.data.pop_back());
          void'(s.user.pop_back());
          void'(s.last.pop_back());
        end
      end
    endcase
    return s;
  endfunction

  // stream driver, inputs change on the falling edge
  bit gaps = 1'b1;
  longint desc_cycles [$];
  int ready_low_cycles = 0;

  task automatic send_beat(bit [127:0] data, bit [7:0] user, bit last, bit is_desc);
    if (gaps && $urandom_range(3, 0) == 0) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_word();
      s_axis_tuser = 8'($urandom);
      s_axis_tlast = 1'($urandom);
      repeat ($urandom_range(3, 1)) @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!s_axis_tready) begin
      ready_low_cycles++;
      @(negedge clk);
    end
    if (is_desc)
      desc_cycles.push_back(cycle);
    if (last)
      last_beat_cycle.push_back(cycle + 1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_segment(Segment s, int beats);
    settle(s);
    expected.push_back(s);
    send_beat(s.desc_word(), 8'($urandom), s.desc_last, 1'b1);
    for (int i = 0; i < s.data.size() && i < beats; i++)
      send_beat(s.data[i], s.user[i], s.last[i], 1'b0);
  endtask

  // solver model: takes the banks in order, checks descriptor and syndromes
  typedef enum int {
    WAIT_FULL,
    READ,
    HOLD,
    RELEASED
  } solver_state_t;

  solver_state_t solver_state = WAIT_FULL;
  bit next_bank = 1'b0;
  Segment current;
  bank_desc_t held_desc;
  int read_addr;
  bit read_pending;
  int read_pending_addr;
  int hold_count;
  bit waited;

  task automatic check_desc(Segment s, bank_desc_t d);
    if (d.tag != 7'(s.tag))
      fail($sformatf("%s: tag %0d, expected %0d", s.kind, d.tag, s.tag));
    if (d.ctx != 6'(s.ctx))
      fail($sformatf("%s: ctx %0d, expected %0d", s.kind, d.ctx, s.ctx));
    if (d.failed != (s.cause != 0) || d.cause != 8'(s.cause))
      fail($sformatf("%s: failed %0d cause %0d, expected cause %0d", s.kind, d.failed, d.cause, s.cause));
    if (s.cause == 0) begin
      if (d.n != 6'(s.n) || d.parity != 3'(s.p) || d.mask != s.mask || d.erasures != 3'(ones(s.mask)))
        fail($sformatf("%s: fields n %0d P %0d mask %h erasures %0d", s.kind, d.n, d.parity, d.mask, d.erasures));
      if ({d.lambda4, d.lambda3, d.lambda2, d.lambda1} != s.lambda)
        fail($sformatf("%s: lambda %h, expected %h", s.kind, {d.lambda4, d.lambda3, d.lambda2, d.lambda1}, s.lambda));
    end
  endtask

  task automatic check_word(Segment s, int address, logic [7:0][63:0] words);
    for (int m = 0; m < 8; m++) begin
      bit [63:0] want;
      want = {s.synd[16 * address + 2 * m + 1], s.synd[16 * address + 2 * m]};
      if (words[m] !== want)
        fail($sformatf("%s: word %0d address %0d read %h, expected %h", s.kind, m, address, words[m], want));
    end
  endtask

  always @(negedge clk) begin
    if (rst) begin
      solver_state <= WAIT_FULL;
      next_bank <= 1'b0;
      sol_rd_en <= 8'h00;
      bank_release <= 2'b00;
    end else begin
      case (solver_state)
        WAIT_FULL: begin
          bank_release <= 2'b00;
          if (bank_full[~next_bank])
            fail("bank full out of order");
          if (!bank_full[next_bank])
            waited = 1'b1;
          if (bank_full[next_bank]) begin
            int latency;
            if (expected.size() == 0) begin
              fail("bank full with no segment expected");
            end else begin
              current = expected.pop_front();
              latency = int'(cycle - last_beat_cycle.pop_front());
              // only a bank that rose while we watched gives a latency
              if (waited && (current.cause == 0 || current.cause > 5)) begin
                if (latency < latency_min)
                  latency_min = latency;
                if (latency > latency_max)
                  latency_max = latency;
              end
              waited = 1'b0;
              held_desc = bank_desc[next_bank];
              check_desc(current, held_desc);
              cause_seen[current.cause]++;
              if (current.cause == 0) begin
                // read the last written word first, in the cycle the bank is seen full
                checked_good++;
                sol_rd_en <= 8'hFF;
                sol_rd_bank <= next_bank;
                sol_rd_addr <= 7'd127;
                read_pending = 1'b1;
                read_pending_addr = 127;
                read_addr = 0;
                solver_state <= READ;
              end else begin
                checked_failed++;
                hold_count = $urandom_range(release_delay_max, 0);
                solver_state <= HOLD;
              end
            end
          end
        end
        READ: begin
          if (read_pending)
            check_word(current, read_pending_addr, sol_rd_data);
          if (read_addr < 127) begin
            sol_rd_en <= 8'hFF;
            sol_rd_bank <= next_bank;
            sol_rd_addr <= 7'(read_addr);
            read_pending = 1'b1;
            read_pending_addr = read_addr;
            read_addr++;
          end else begin
            sol_rd_en <= 8'h00;
            hold_count = $urandom_range(release_delay_max, 0);
            solver_state <= HOLD;
          end
        end
        HOLD: begin
          if (!bank_full[next_bank] || bank_desc[next_bank] != held_desc)
            fail("bank dropped or descriptor changed while full");
          if (hold_count == 0) begin
            bank_release[next_bank] <= 1'b1;
            solver_state <= RELEASED;
          end else begin
            hold_count--;
          end
        end
        default: begin
          bank_release <= 2'b00;
          next_bank <= ~next_bank;
          solver_state <= WAIT_FULL;
        end
      endcase
    end
  end

  // erasure handshake monitor
  bit ers_outstanding = 1'b0;
  longint ers_start_cycle;

  always @(negedge clk) begin
    if (rst) begin
      ers_outstanding = 1'b0;
    end else begin
      if (ers_done) begin
        if (!ers_outstanding)
          fail("erasure answer without a request");
        else if (cycle - ers_start_cycle > 40)
          fail($sformatf("erasure answer after %0d cycles", cycle - ers_start_cycle));
        ers_outstanding = 1'b0;
      end
      if (ers_start) begin
        if (ers_outstanding)
          fail("second erasure request while one is open");
        ers_outstanding = 1'b1;
        ers_start_cycle = cycle;
        ers_started++;
      end
    end
  end

  task automatic drain();
    int timeout = 0;
    while ((expected.size() != 0 || solver_state != WAIT_FULL) && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 20000)
      fail($sformatf("%0d segments never handed over", expected.size()));
  endtask

  task automatic reset_design(int length);
    rst = 1'b1;
    repeat (length) begin
      @(negedge clk);
      if (s_axis_tready)
        fail("tready high in reset");
    end
    rst = 1'b0;
    expected.delete();
    last_beat_cycle.delete();
    for (int c = 0; c < 64; c++)
      ctx_valid[c] = 1'b0;
    @(negedge clk);
    if (!s_axis_tready)
      fail("tready low in the first cycle after reset");
    if (bank_full != 2'b00)
      fail("bank full after reset");
  endtask

  // test plan, run by one loop so that each generator is expanded only once
  typedef enum int {
    SEGMENT,
    SET_GAPS,
    SET_RELEASE_DELAY,
    DRAIN,
    RESET_MID_SEGMENT,
    START_THROUGHPUT
  } action_t;

  localparam int GOOD = -1;
  localparam int TINY = -2;
  localparam int FULL_STRIPE = -3;
  localparam int EMPTY_AFTER_RESET = -4;

  typedef struct {
    action_t action;
    int kind;
    int largest;
  } step_t;

  step_t plan [$];
  int saved_ctx;
  bit [31:0] saved_mask;

  function automatic void add_step(action_t action, int kind, int largest);
    step_t step;
    step.action = action;
    step.kind = kind;
    step.largest = largest;
    plan.push_back(step);
  endfunction

  function automatic Segment make_segment(int kind, int largest);
    Segment s;
    if (kind >= 0) begin
      s = error_segment(kind);
    end else begin
      s = good_segment(largest);
      while (kind == FULL_STRIPE && s.n != 32)
        s = good_segment(largest);
      if (kind == TINY) begin
        s.kind = "tlast on a descriptor, back to back";
        s.desc_last = 1'b1;
        s.data.delete();
        s.user.delete();
        s.last.delete();
      end
      if (kind == EMPTY_AFTER_RESET) begin
        s.kind = "context empty after reset";
        s.is_new = 1'b0;
        s.ctx = saved_ctx;
        s.mask = saved_mask;
      end
    end
    return s;
  endfunction

  initial begin
    int x;
    Segment s;

    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x;
      gf_exp[i + 255] = x;
      gf_log[x] = i;
      x = x << 1;
      if ((x & 'h100) != 0)
        x = x ^ 'h11D;
    end

    // random mix, every error followed by a good segment
    for (int k = 0; k < 22; k++) begin
      add_step(SEGMENT, GOOD, 32);
      add_step(SEGMENT, k, 0);
    end
    for (int k = 0; k < 16; k++) begin
      add_step(SEGMENT, $urandom_range(21, 0), 0);
      add_step(SEGMENT, GOOD, 10);
    end

    // slow solver: descriptors wait for a bank and the skid buffer fills
    add_step(SET_RELEASE_DELAY, 3000, 0);
    for (int k = 0; k < 4; k++)
      add_step(SEGMENT, GOOD, 4);
    add_step(SET_RELEASE_DELAY, 40, 0);

    // tiny segments back to back: the next descriptor waits for the erasure unit,
    // and a bank is not handed over before its descriptor verdict
    add_step(SET_GAPS, 0, 0);
    for (int k = 0; k < 6; k++)
      add_step(SEGMENT, TINY, 6);
    add_step(SEGMENT, 13, 0);
    add_step(SEGMENT, 14, 0);
    add_step(SEGMENT, 20, 0);
    add_step(SEGMENT, 21, 0);
    add_step(SEGMENT, 19, 0);
    add_step(SEGMENT, 7, 0);
    add_step(SEGMENT, GOOD, 8);
    add_step(SET_GAPS, 1, 0);
    add_step(DRAIN, 0, 0);

    // core reset in mid-segment, then a follow-on of a context written before it
    add_step(RESET_MID_SEGMENT, GOOD, 6);
    add_step(SEGMENT, EMPTY_AFTER_RESET, 8);
    add_step(SEGMENT, GOOD, 8);
    add_step(DRAIN, 0, 0);

    // throughput: 32-page segments with tvalid always high
    add_step(SET_GAPS, 0, 0);
    add_step(SET_RELEASE_DELAY, 0, 0);
    add_step(START_THROUGHPUT, 0, 0);
    for (int k = 0; k < 5; k++)
      add_step(SEGMENT, FULL_STRIPE, 32);
    add_step(DRAIN, 0, 0);

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    sol_rd_en = 8'h00;
    sol_rd_bank = 1'b0;
    sol_rd_addr = 7'd0;
    bank_release = 2'b00;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    reset_design(4);

    foreach (plan[k]) begin
      case (plan[k].action)
        SEGMENT, RESET_MID_SEGMENT: begin
          s = make_segment(plan[k].kind, plan[k].largest);
          send_segment(s, (plan[k].action == RESET_MID_SEGMENT) ? 300 : 1 << 20);
          if (plan[k].action == RESET_MID_SEGMENT) begin
            saved_ctx = s.ctx;
            saved_mask = s.mask;
            reset_design(4);
          end
        end
        SET_GAPS:
          gaps = plan[k].kind != 0;
        SET_RELEASE_DELAY:
          release_delay_max = plan[k].kind;
        START_THROUGHPUT: begin
          desc_cycles.delete();
          ready_low_cycles = 0;
        end
        default:
          drain();
      endcase
    end

    for (int k = 1; k < desc_cycles.size(); k++)
      if (desc_cycles[k] - desc_cycles[k - 1] != 4097)
        fail($sformatf("descriptor interval %0d", desc_cycles[k] - desc_cycles[k - 1]));
    if (ready_low_cycles != 0)
      fail($sformatf("tready low for %0d cycles in the throughput run", ready_low_cycles));
    if (ers_started != ers_expected)
      fail($sformatf("%0d erasure requests, expected %0d", ers_started, ers_expected));
    for (int c = 1; c < 10; c++)
      if (cause_seen[c] == 0)
        fail($sformatf("cause %0d never produced", c));

    $display("segments: %0d decoded, %0d failed; causes 1-9: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             checked_good, checked_failed, cause_seen[1], cause_seen[2], cause_seen[3], cause_seen[4],
             cause_seen[5], cause_seen[6], cause_seen[7], cause_seen[8], cause_seen[9]);
    $display("last beat to bank_full: %0d to %0d cycles", latency_min, latency_max);
    $display("descriptor interval in the throughput run: %0d", desc_cycles[1] - desc_cycles[0]);
    if (errors == 0)
      $display("PASS tb_ingest");
    else
      $display("FAIL tb_ingest: %0d errors", errors);
    $finish;
  end

endmodule
