// Status counters and interrupt causes against a cycle model, at LANES = 1, 2 and 3

module tb_status;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst;
  bit   shift_phase = 1'b0;

  // cfg_clk rises on every other core edge; one longer low phase moves it to the other edges
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = 1'b1;
      #1;
      cfg_clk = 1'b0;
      #1;
      if (shift_phase) begin
        #1;
        shift_phase = 1'b0;
      end
    end
  end

  // stimulus
  logic       ev_seg_done;
  logic       ev_seg_failed;
  logic [7:0] ev_fail_cause;
  logic [6:0] ev_fail_tag;
  logic [2:0] ev_col_corrected;
  logic [2:0] ev_col_uncorrectable;
  logic [2:0][1:0] ev_sym_corrected;
  logic       cmd_clear_cfg = 1'b0;
  logic       cmd_irq_clear_cfg = 1'b0;
  logic [2:0] cmd_irq_mask_cfg = 3'd0;
  int         density = 2;
  bit         commands_on = 1'b1;
  int         errors = 0;
  int         clears = 0;
  int         irq_clears = 0;
  int         clear_collisions = 0;
  int         irq_collisions = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  always @(negedge clk) begin
    ev_seg_done <= $urandom_range(density, 0) == 0;
    ev_seg_failed <= $urandom_range(density, 0) == 0;
    ev_fail_cause <= 8'($urandom_range(9, 1));
    ev_fail_tag <= 7'($urandom);
    for (int lane = 0; lane < 3; lane++) begin
      ev_col_corrected[lane] <= $urandom_range(density, 0) == 0;
      ev_col_uncorrectable[lane] <= $urandom_range(density, 0) == 0;
      ev_sym_corrected[lane] <= 2'($urandom_range(2, 0));
    end
  end

  // commands from the control clock: one cycle high, never two in a row
  bit cmd_was_high = 1'b0;

  always @(posedge cfg_clk) begin
    cmd_clear_cfg <= 1'b0;
    cmd_irq_clear_cfg <= 1'b0;
    cmd_was_high <= 1'b0;
    if (commands_on && !cmd_was_high && $urandom_range(3, 0) == 0) begin
      cmd_was_high <= 1'b1;
      if ($urandom_range(1, 0) == 0) begin
        cmd_clear_cfg <= 1'b1;
      end else begin
        cmd_irq_clear_cfg <= 1'b1;
        cmd_irq_mask_cfg <= 3'($urandom);
      end
    end
  end

  for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_dut
    logic [31:0] seg_done_count;
    logic [31:0] seg_failed_count;
    logic [31:0] col_corrected_count;
    logic [31:0] col_uncorrectable_count;
    logic [31:0] sym_corrected_count;
    logic [2:0]  irq_status;
    logic [6:0]  last_fail_tag;
    logic [3:0]  last_fail_cause;

    rsd_status #(
      .LANES (lanes)
    ) u_status (
      .clk                     (clk),
      .rst                     (rst),
      .ev_seg_done             (ev_seg_done),
      .ev_seg_failed           (ev_seg_failed),
      .ev_fail_cause           (ev_fail_cause),
      .ev_fail_tag             (ev_fail_tag),
      .ev_col_corrected        (ev_col_corrected[lanes-1:0]),
      .ev_col_uncorrectable    (ev_col_uncorrectable[lanes-1:0]),
      .ev_sym_corrected        (ev_sym_corrected[lanes-1:0]),
      .cmd_clear_cfg           (cmd_clear_cfg),
      .cmd_irq_clear_cfg       (cmd_irq_clear_cfg),
      .cmd_irq_mask_cfg        (cmd_irq_mask_cfg),
      .seg_done_count          (seg_done_count),
      .seg_failed_count        (seg_failed_count),
      .col_corrected_count     (col_corrected_count),
      .col_uncorrectable_count (col_uncorrectable_count),
      .sym_corrected_count     (sym_corrected_count),
      .irq_status              (irq_status),
      .last_fail_tag           (last_fail_tag),
      .last_fail_cause         (last_fail_cause)
    );

    // model state after each core edge; the design shows it one edge later
    typedef struct {
      bit [31:0] count [5];
      bit [2:0]  irq;
      bit [6:0]  tag;
      bit [3:0]  cause;
    } state_t;

    state_t model;
    state_t shown;
    bit clear_before = 1'b0;
    bit irq_clear_before = 1'b0;

    always @(posedge clk) begin
      bit [31:0] add [5];
      bit clear;
      bit irq_clear;
      bit [2:0] causes;

      shown = model;
      clear = cmd_clear_cfg && !clear_before;
      irq_clear = cmd_irq_clear_cfg && !irq_clear_before;
      clear_before = cmd_clear_cfg && !rst;
      irq_clear_before = cmd_irq_clear_cfg && !rst;

      add[0] = 32'(ev_seg_done);
      add[1] = 32'(ev_seg_failed);
      add[2] = 0;
      add[3] = 0;
      add[4] = 0;
      for (int lane = 0; lane < lanes; lane++) begin
        add[2] += 32'(ev_col_corrected[lane]);
        add[3] += 32'(ev_col_uncorrectable[lane]);
        add[4] += 32'(ev_sym_corrected[lane]);
      end
      causes = {ev_seg_failed, add[3] != 0, ev_seg_done};

      if (rst) begin
        for (int i = 0; i < 5; i++)
          model.count[i] = 0;
        model.irq = 0;
        model.tag = 0;
        model.cause = 0;
      end else begin
        if (lanes == 2 && clear && add[0] + add[1] + add[2] + add[3] + add[4] != 0)
          clear_collisions++;
        if (lanes == 2 && irq_clear && (causes & cmd_irq_mask_cfg) != 0)
          irq_collisions++;
        if (lanes == 2 && clear)
          clears++;
        if (lanes == 2 && irq_clear)
          irq_clears++;
        for (int i = 0; i < 5; i++)
          model.count[i] = (clear ? 32'd0 : model.count[i]) + add[i];
        model.irq = (irq_clear ? model.irq & ~cmd_irq_mask_cfg : model.irq) | causes;
        if (ev_seg_failed) begin
          model.tag = ev_fail_tag;
          model.cause = ev_fail_cause[3:0];
        end else if (clear) begin
          model.tag = 0;
          model.cause = 0;
        end
      end
    end

    always @(negedge clk) begin
      if (!rst) begin
        if (seg_done_count !== shown.count[0] || seg_failed_count !== shown.count[1]
            || col_corrected_count !== shown.count[2] || col_uncorrectable_count !== shown.count[3]
            || sym_corrected_count !== shown.count[4])
          fail($sformatf("LANES=%0d counters %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", lanes,
                         seg_done_count, seg_failed_count, col_corrected_count, col_uncorrectable_count,
                         sym_corrected_count, shown.count[0], shown.count[1], shown.count[2],
                         shown.count[3], shown.count[4]));
        if (irq_status !== shown.irq)
          fail($sformatf("LANES=%0d irq_status %b, expected %b", lanes, irq_status, shown.irq));
        if (last_fail_tag !== shown.tag || last_fail_cause !== shown.cause)
          fail($sformatf("LANES=%0d last fail %0d/%0d, expected %0d/%0d", lanes, last_fail_tag,
                         last_fail_cause, shown.tag, shown.cause));
      end
    end
  end

  initial begin
    rst = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;

    // dense events with commands on one phase of cfg_clk
    repeat (20000) @(negedge clk);

    // the other phase, sparse events
    shift_phase = 1'b1;
    density = 12;
    repeat (20000) @(negedge clk);

    // reset in mid-traffic, then dense events again
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    density = 1;
    repeat (20000) @(negedge clk);

    if (clear_collisions == 0 || irq_collisions == 0)
      fail("no clear ever met an event");
    $display("%0d clears (%0d with events in the same cycle), %0d interrupt clears (%0d against the same cause)",
             clears, clear_collisions, irq_clears, irq_collisions);
    if (errors == 0)
      $display("PASS tb_status");
    else
      $display("FAIL tb_status: %0d errors", errors);
    $finish;
  end

endmodule
