// Event counters, interrupt causes and the last failure, kept on the core clock.
//
// Events and commands are registered once on arrival and applied together in
// the next cycle, so a clear meets exactly the events of its own cycle. A
// command is a one-cycle level from the control clock, two core cycles long,
// and acts once at its rising edge.

module rsd_status #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ev_seg_done,
  input  logic                  ev_seg_failed,
  input  logic [7:0]            ev_fail_cause,
  input  logic [6:0]            ev_fail_tag,
  input  logic [LANES-1:0]      ev_col_corrected,
  input  logic [LANES-1:0]      ev_col_uncorrectable,
  input  logic [LANES-1:0][1:0] ev_sym_corrected,
  input  logic                  cmd_clear_cfg,
  input  logic                  cmd_irq_clear_cfg,
  input  logic [2:0]            cmd_irq_mask_cfg,
  output logic [31:0]           seg_done_count,
  output logic [31:0]           seg_failed_count,
  output logic [31:0]           col_corrected_count,
  output logic [31:0]           col_uncorrectable_count,
  output logic [31:0]           sym_corrected_count,
  output logic [2:0]            irq_status,
  output logic [6:0]            last_fail_tag,
  output logic [3:0]            last_fail_cause
);

  // command edges
  logic       clear_level;
  logic       irq_clear_level;
  logic       clear_pulse;
  logic       irq_clear_pulse;
  logic [2:0] irq_clear_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_level <= 1'b0;
      irq_clear_level <= 1'b0;
      clear_pulse <= 1'b0;
      irq_clear_pulse <= 1'b0;
    end else begin
      clear_level <= cmd_clear_cfg;
      irq_clear_level <= cmd_irq_clear_cfg;
      clear_pulse <= cmd_clear_cfg & ~clear_level;
      irq_clear_pulse <= cmd_irq_clear_cfg & ~irq_clear_level;
    end
  end

  always_ff @(posedge clk) begin
    irq_clear_mask <= cmd_irq_mask_cfg;
  end

  // event register
  logic       seg_done;
  logic       seg_failed;
  logic [3:0] fail_cause;
  logic [6:0] fail_tag;
  logic [1:0] col_corrected;
  logic [1:0] col_uncorrectable;
  logic [2:0] sym_corrected;
  logic [1:0] col_corrected_sum;
  logic [1:0] col_uncorrectable_sum;
  logic [2:0] sym_corrected_sum;

  always_comb begin
    col_corrected_sum = 2'd0;
    col_uncorrectable_sum = 2'd0;
    sym_corrected_sum = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      col_corrected_sum = col_corrected_sum + 2'(ev_col_corrected[lane]);
      col_uncorrectable_sum = col_uncorrectable_sum + 2'(ev_col_uncorrectable[lane]);
      sym_corrected_sum = sym_corrected_sum + 3'(ev_sym_corrected[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_done <= 1'b0;
      seg_failed <= 1'b0;
      col_corrected <= 2'd0;
      col_uncorrectable <= 2'd0;
      sym_corrected <= 3'd0;
    end else begin
      seg_done <= ev_seg_done;
      seg_failed <= ev_seg_failed;
      col_corrected <= col_corrected_sum;
      col_uncorrectable <= col_uncorrectable_sum;
      sym_corrected <= sym_corrected_sum;
    end
  end

  always_ff @(posedge clk) begin
    fail_cause <= ev_fail_cause[3:0];
    fail_tag <= ev_fail_tag;
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      seg_done_count <= '0;
      seg_failed_count <= '0;
      col_corrected_count <= '0;
      col_uncorrectable_count <= '0;
      sym_corrected_count <= '0;
    end else if (clear_pulse) begin
      seg_done_count <= 32'(seg_done);
      seg_failed_count <= 32'(seg_failed);
      col_corrected_count <= 32'(col_corrected);
      col_uncorrectable_count <= 32'(col_uncorrectable);
      sym_corrected_count <= 32'(sym_corrected);
    end else begin
      seg_done_count <= seg_done_count + 32'(seg_done);
      seg_failed_count <= seg_failed_count + 32'(seg_failed);
      col_corrected_count <= col_corrected_count + 32'(col_corrected);
      col_uncorrectable_count <= col_uncorrectable_count + 32'(col_uncorrectable);
      sym_corrected_count <= sym_corrected_count + 32'(sym_corrected);
    end
  end

  // last failure
  always_ff @(posedge clk) begin
    if (rst) begin
      last_fail_tag <= 7'd0;
      last_fail_cause <= 4'd0;
    end else if (seg_failed) begin
      last_fail_tag <= fail_tag;
      last_fail_cause <= fail_cause;
    end else if (clear_pulse) begin
      last_fail_tag <= 7'd0;
      last_fail_cause <= 4'd0;
    end
  end

  // interrupt causes; a new event wins over a clear in the same cycle
  logic [2:0] irq_events;

  assign irq_events = {seg_failed, col_uncorrectable != 2'd0, seg_done};

  always_ff @(posedge clk) begin
    if (rst)
      irq_status <= 3'd0;
    else if (irq_clear_pulse)
      irq_status <= (irq_status & ~irq_clear_mask) | irq_events;
    else
      irq_status <= irq_status | irq_events;
  end

endmodule
