// Solver front: takes full syndrome banks in order and feeds their columns to the lanes.
//
// A bank is read one address at a time, and the macro outputs are held until the last of their 16
// columns has been selected, so the select stage picks LANES columns a cycle straight from them.
// Each decoded segment gets one of two descriptor copies, named by a segment bit that rides with its
// columns, and the next bank's first read goes out while the last group of the previous one is
// selected, so back-to-back segments leave no gap. A failed bank waits until the lanes are empty and
// then puts its one record in the queue. The whole pipeline stops while advance is low.

module rsd_solver
  import rsd_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       advance,

  // syndrome banks
  input  logic [1:0]                 bank_full,
  input  bank_desc_t [1:0]           bank_desc,
  output logic [1:0]                 bank_release,
  output logic [7:0]                 sol_rd_en,
  output logic                       sol_rd_bank,
  output logic [6:0]                 sol_rd_addr,
  input  logic [7:0][63:0]           sol_rd_data,

  // lane results
  output logic [LANES-1:0]           out_valid,
  output logic                       out_seg,
  output logic [LANES-1:0][10:0]     out_column,
  output logic [LANES-1:0]           out_uncorrectable,
  output logic [LANES-1:0][3:0][7:0] out_slot_value,
  output logic [LANES-1:0][1:0]      out_rec_valid,
  output logic [LANES-1:0][1:0][4:0] out_rec_page,
  output logic [LANES-1:0][1:0][7:0] out_rec_value,
  output logic [1:0][6:0]            seg_tag,

  // failed segment
  output logic                       fail_push,
  output logic [7:0]                 fail_cause,
  output logic [6:0]                 fail_tag,

  // reconstruction buffer
  output logic                       recon_start,
  output logic                       recon_start_seg,
  output logic [2:0]                 recon_start_erasures,
  output logic [31:0]                recon_start_mask,
  output logic [6:0]                 recon_start_tag,
  output logic                       recon_records_done,
  input  logic                       recon_idle,
  input  logic                       recon_seg_done,

  // record queue
  input  logic                       records_flush,
  input  logic                       records_flush_seg,

  // status events
  output logic                       ev_seg_done,
  output logic                       ev_seg_failed,
  output logic [7:0]                 ev_fail_cause,
  output logic [6:0]                 ev_fail_tag,
  output logic [LANES-1:0]           ev_col_corrected,
  output logic [LANES-1:0]           ev_col_uncorrectable,
  output logic [LANES-1:0][1:0]      ev_sym_corrected
);

  localparam int LAST_BASE = COLUMNS - LANES;
  localparam bit STRADDLE = (16 % LANES) != 0;

  // descriptor copies
  logic [1:0][5:0]  seg_n;
  logic [1:0][2:0]  seg_parity;
  logic [1:0][2:0]  seg_erasures;
  logic [1:0][31:0] seg_mask;
  logic [1:0][31:0] seg_lambda;
  logic [1:0]       copy_busy;

  // bank hand-over
  logic       bank_ptr;
  logic       next_seg;
  bank_desc_t desc;
  logic       desc_good;
  logic       can_start;
  logic       can_fail;

  // Plan of the current cycle, carried out only if advance is high. The select stage picks the
  // group at sel_base, and the read fetches the address that the next group ends in.
  logic        sel_valid;
  logic [10:0] sel_base;
  logic        sel_seg;
  logic        sel_bank;
  logic        sel_last;
  logic        rd_due;
  logic        rd_first;
  logic        rd_seg;
  logic [6:0]  rd_addr;
  logic        rd_bank;
  logic        data_bank;

  // failed bank waiting for the lanes to empty
  logic        fail_pending;
  logic        fail_bank;
  logic        fail_now;

  // groups between the select register and the lane outputs
  logic [4:0]  pipe_count;

  assign desc = bank_desc[bank_ptr];
  assign desc_good = bank_full[bank_ptr] & ~desc.failed;
  assign can_start = desc_good & ~copy_busy[next_seg] & ((desc.erasures == 3'd0) | recon_idle);
  assign can_fail = bank_full[bank_ptr] & desc.failed;
  assign sel_last = sel_base >= 11'(LAST_BASE);
  assign fail_now = fail_pending & ~sel_valid & (pipe_count == 5'd0);

  // next plan
  logic        next_sel_valid;
  logic [10:0] next_sel_base;
  logic        next_sel_seg;
  logic        next_sel_bank;
  logic        next_sel_last;
  logic [11:0] next_top;
  logic [11:0] after_top;
  logic        next_rd_due;
  logic [6:0]  next_rd_addr;
  logic        take_start;
  logic        take_fail;

  always_comb begin
    next_sel_valid = 1'b0;
    next_sel_base = '0;
    next_sel_seg = sel_seg;
    next_sel_bank = sel_bank;
    if (sel_valid & ~sel_last) begin
      next_sel_valid = 1'b1;
      next_sel_base = sel_base + 11'(LANES);
    end else if (rd_due & rd_first) begin
      next_sel_valid = 1'b1;
      next_sel_seg = rd_seg;
      next_sel_bank = rd_bank;
    end
    next_sel_last = next_sel_base >= 11'(LAST_BASE);

    // Within a segment, read when the group after next ends in a new address. The last group of
    // a segment can be short, so its top column is clamped to the last column.
    next_top = 12'(next_sel_base) + 12'(LANES - 1);
    after_top = 12'(next_sel_base) + 12'(2 * LANES - 1);
    if (next_top > 12'(COLUMNS - 1)) begin
      next_top = 12'(COLUMNS - 1);
    end
    if (after_top > 12'(COLUMNS - 1)) begin
      after_top = 12'(COLUMNS - 1);
    end
    next_rd_due = next_sel_valid & ~next_sel_last & (after_top[10:4] != next_top[10:4]);
    next_rd_addr = after_top[10:4];

    // A new bank is taken when the coming cycle has no read of its own to make.
    take_start = 1'b0;
    take_fail = 1'b0;
    if ((~next_sel_valid | next_sel_last) & ~fail_pending) begin
      take_start = can_start;
      take_fail = can_fail;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      sel_base <= '0;
      sel_seg <= 1'b0;
      sel_bank <= 1'b0;
      rd_due <= 1'b0;
      rd_first <= 1'b0;
      rd_seg <= 1'b0;
      rd_addr <= '0;
      rd_bank <= 1'b0;
      bank_ptr <= 1'b0;
      next_seg <= 1'b0;
      fail_pending <= 1'b0;
      fail_bank <= 1'b0;
    end else if (advance) begin
      sel_valid <= next_sel_valid;
      sel_base <= next_sel_base;
      sel_seg <= next_sel_seg;
      sel_bank <= next_sel_bank;
      rd_due <= next_rd_due | take_start;
      rd_first <= take_start;
      rd_addr <= take_start ? 7'd0 : next_rd_addr;
      if (take_start) begin
        rd_seg <= next_seg;
        rd_bank <= bank_ptr;
        next_seg <= ~next_seg;
      end
      if (take_start | take_fail) begin
        bank_ptr <= ~bank_ptr;
      end
      if (take_fail) begin
        fail_pending <= 1'b1;
        fail_bank <= bank_ptr;
      end else if (fail_now) begin
        fail_pending <= 1'b0;
      end
    end
  end

  // descriptor copies, loaded as a bank is taken
  always_ff @(posedge clk) begin
    if (advance & take_start) begin
      seg_n[next_seg] <= desc.n;
      seg_parity[next_seg] <= desc.parity;
      seg_erasures[next_seg] <= desc.erasures;
      seg_mask[next_seg] <= desc.mask;
      seg_lambda[next_seg] <= {desc.lambda4, desc.lambda3, desc.lambda2, desc.lambda1};
      seg_tag[next_seg] <= desc.tag;
    end
  end

  // A copy stays busy until the record queue has sent everything of its segment.
  always_ff @(posedge clk) begin
    if (rst) begin
      copy_busy <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (advance & take_start & (next_seg == 1'(s))) begin
          copy_busy[s] <= 1'b1;
        end else if (records_flush & (records_flush_seg == 1'(s))) begin
          copy_busy[s] <= 1'b0;
        end
      end
    end
  end

  // The bank select inside the syndrome memory follows sol_rd_bank every cycle, so it changes
  // only with a read that takes place.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_bank <= 1'b0;
    end else begin
      data_bank <= sol_rd_bank;
    end
  end

  assign sol_rd_en = {8{rd_due & advance}};
  assign sol_rd_bank = (rd_due & advance) ? rd_bank : data_bank;
  assign sol_rd_addr = rd_addr;

  // bank release and failed segments
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_release <= '0;
      ev_seg_failed <= 1'b0;
    end else begin
      bank_release <= '0;
      if (advance & sel_valid & sel_last) begin
        bank_release[sel_bank] <= 1'b1;
      end
      if (advance & fail_now) begin
        bank_release[fail_bank] <= 1'b1;
      end
      ev_seg_failed <= advance & fail_now;
    end
  end

  assign fail_push = advance & fail_now;
  assign fail_cause = bank_desc[fail_bank].cause;
  assign fail_tag = bank_desc[fail_bank].tag;

  always_ff @(posedge clk) begin
    ev_fail_cause <= fail_cause;
    ev_fail_tag <= fail_tag;
  end

  // reconstruction buffer start
  assign recon_start = advance & take_start & (desc.erasures != 3'd0);
  assign recon_start_seg = next_seg;
  assign recon_start_erasures = desc.erasures;
  assign recon_start_mask = desc.mask;
  assign recon_start_tag = desc.tag;

  // pipeline occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_count <= '0;
    end else if (advance) begin
      pipe_count <= pipe_count + 5'(sel_valid) - 5'(out_valid[0]);
    end
  end

  // select stage
  logic [15:0][31:0]          read_column;
  logic [LANES-1:0][10:0]     lane_column;
  logic [LANES-1:0][31:0]     lane_synd;
  logic [LANES-1:0]           in_valid;
  logic                       in_seg;
  logic [LANES-1:0][10:0]     in_column;
  logic [LANES-1:0][31:0]     in_synd;
  logic                       front_clk;
  logic                       front_enable;

  for (genvar k = 0; k < 16; k++) begin : g_read_column
    assign read_column[k] = sol_rd_data[k / 2][32 * (k % 2) +: 32];
  end

  assign front_enable = advance & (sel_valid | (|in_valid));

  rsd_clock_gate u_front_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gclk        (front_clk)
  );

  if (STRADDLE) begin : g_carry
    // A group that crosses into a new address takes its lower columns from the carry register,
    // loaded from the old macro outputs on the edge that reads the new address.
    logic [LANES-2:0][31:0] carry;
    logic [LANES-2:0]       use_carry;
    logic [LANES-2:0]       next_use_carry;
    logic [3:0]             next_offset [LANES-1];

    always_comb begin
      for (int i = 0; i < LANES - 1; i++) begin
        next_offset[i] = 4'(next_sel_base + 11'(i));
        next_use_carry[i] = 7'((next_sel_base + 11'(i)) >> 4) != next_top[10:4];
      end
    end

    always_ff @(posedge front_clk) begin
      for (int i = 0; i < LANES - 1; i++) begin
        carry[i] <= read_column[next_offset[i]];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        use_carry <= '0;
      end else if (advance) begin
        use_carry <= next_use_carry;
      end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane_synd
      if (i < LANES - 1) begin : g_low
        assign lane_synd[i] = use_carry[i] ? carry[i] : read_column[4'(sel_base + 11'(i))];
      end else begin : g_top
        assign lane_synd[i] = read_column[4'(sel_base + 11'(i))];
      end
    end
  end else begin : g_aligned
    for (genvar i = 0; i < LANES; i++) begin : g_lane_synd
      assign lane_synd[i] = read_column[4'(sel_base + 11'(i))];
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_column
    assign lane_column[i] = sel_base + 11'(i);
  end

  always_ff @(posedge front_clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        in_valid[i] <= sel_valid & ((12'(sel_base) + 12'(i)) < 12'(COLUMNS));
      end
    end
  end

  always_ff @(posedge front_clk) begin
    in_seg <= sel_seg;
    in_column <= lane_column;
    in_synd <= lane_synd;
  end

  // lanes
  logic lane_clk;
  logic lane_enable;

  // With nothing inside, every valid bit in the lanes is low and stays low without edges.
  assign lane_enable = advance & (pipe_count != 5'd0);

  rsd_clock_gate u_lane_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  logic [LANES-1:0] lane_out_seg;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    rsd_lane u_lane (
      .clk               (lane_clk),
      .rst               (rst),
      .in_valid          (in_valid[i]),
      .in_seg            (in_seg),
      .in_column         (in_column[i]),
      .in_synd           (in_synd[i]),
      .seg_n             (seg_n),
      .seg_parity        (seg_parity),
      .seg_erasures      (seg_erasures),
      .seg_mask          (seg_mask),
      .seg_lambda        (seg_lambda),
      .out_valid         (out_valid[i]),
      .out_seg           (lane_out_seg[i]),
      .out_column        (out_column[i]),
      .out_uncorrectable (out_uncorrectable[i]),
      .out_slot_value    (out_slot_value[i]),
      .out_rec_valid     (out_rec_valid[i]),
      .out_rec_page      (out_rec_page[i]),
      .out_rec_value     (out_rec_value[i])
    );
  end

  assign out_seg = lane_out_seg[0];

  // column events, counted once as the lane output moves on
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_col_corrected <= '0;
      ev_col_uncorrectable <= '0;
      ev_sym_corrected <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        ev_col_uncorrectable[i] <= advance & out_valid[i] & out_uncorrectable[i];
        ev_col_corrected[i] <= advance & out_valid[i] & ~out_uncorrectable[i] & (|out_rec_valid[i]);
        if (advance & out_valid[i] & ~out_uncorrectable[i]) begin
          ev_sym_corrected[i] <= 2'(out_rec_valid[i][0]) + 2'(out_rec_valid[i][1]);
        end else begin
          ev_sym_corrected[i] <= 2'd0;
        end
      end
    end
  end

  // Segment done. A segment with erased pages is finished by the reconstruction buffer once its
  // records are out as well, any other one here. Both can finish in one cycle.
  logic [1:0] done_pending;
  logic       done_direct;
  logic [1:0] done_total;

  assign recon_records_done = records_flush & (seg_erasures[records_flush_seg] != 3'd0);
  assign done_direct = records_flush & (seg_erasures[records_flush_seg] == 3'd0);
  assign done_total = done_pending + 2'(done_direct) + 2'(recon_seg_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= '0;
      ev_seg_done <= 1'b0;
    end else begin
      ev_seg_done <= done_total != 2'd0;
      done_pending <= done_total - 2'(done_total != 2'd0);
    end
  end

endmodule
