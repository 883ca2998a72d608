// Stripe ingest: framing checks, page coefficients and syndrome bank hand-over.
//
// Beats pass a skid buffer and are checked one at a time in the beat register.
// Data beats go straight on to the accumulator with the coefficients of their
// page, which are zero for an erased page, while the descriptor is checked over
// the next few cycles and, if sound, sent to the erasure-locator unit. After
// tlast we wait for the last write to land and for the descriptor verdict, and
// then raise bank_full. A failed segment is handed over the same way.

module rsd_ingest
  import rsd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         acc_valid,
  output logic         acc_bank,
  output logic [6:0]   acc_addr,
  output logic         acc_first,
  output logic [31:0]  acc_coef,
  output logic [127:0] acc_data,
  output logic         ers_start,
  output logic [5:0]   ers_ctx,
  output logic         ers_new,
  output logic [31:0]  ers_mask,
  input  logic         ers_done,
  input  logic [31:0]  ers_lambda,
  input  logic         ers_ctx_empty,
  input  logic         ers_mask_mismatch,
  output logic [1:0]   bank_full,
  output bank_desc_t [1:0] bank_desc,
  input  logic [1:0]   bank_release
);

  // cycles from acc_valid to the accumulator's macro write
  localparam int ACCUM_LATENCY = 3;

  // skid buffer
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_user;
  logic         beat_last;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [7:0]   skid_user;
  logic         skid_last;
  logic         beat_take;
  logic         input_fire;

  // tready is a register gated by the synchronized reset only, so that it is
  // low in reset and high in the first cycle after it
  assign s_axis_tready = ~skid_valid & ~rst;
  assign input_fire = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!beat_valid || beat_take) begin
      beat_valid <= skid_valid | input_fire;
      skid_valid <= 1'b0;
    end else if (input_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!beat_valid || beat_take) begin
      if (skid_valid) begin
        beat_data <= skid_data;
        beat_user <= skid_user;
        beat_last <= skid_last;
      end else begin
        beat_data <= s_axis_tdata;
        beat_user <= s_axis_tuser;
        beat_last <= s_axis_tlast;
      end
    end
    if (input_fire && beat_valid && !beat_take) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_last <= s_axis_tlast;
    end
  end

  // segment state
  logic        expect_desc;
  logic        current_bank;
  logic [1:0]  bank_busy;
  logic        check_busy;
  logic        ers_pending;
  logic        desc_ready;
  logic        desc_take;
  logic        data_take;
  bank_desc_t  segment;

  assign segment = bank_desc[current_bank];

  // A descriptor waits for the next bank and for the previous descriptor's checks.
  assign desc_ready = ~bank_busy[~current_bank] & ~check_busy & ~ers_pending;
  assign desc_take = beat_valid & expect_desc & desc_ready;
  assign data_take = beat_valid & ~expect_desc;
  assign beat_take = desc_take | data_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_desc <= 1'b1;
      current_bank <= 1'b1;
    end else if (beat_take) begin
      expect_desc <= beat_last;
      if (desc_take)
        current_bank <= ~current_bank;
    end
  end

  // page sequencing
  logic [6:0]  beat_count;
  logic [4:0]  current_page;
  logic [5:0]  page_count;
  logic        first_page;
  logic [31:0] page_seen;
  logic        frame_failed;

  always_ff @(posedge clk) begin
    if (desc_take) begin
      beat_count <= 7'd0;
      page_count <= 6'd0;
      first_page <= 1'b1;
      page_seen <= '0;
    end else if (data_take) begin
      beat_count <= beat_count + 7'd1;
      if (beat_count == 7'd0) begin
        current_page <= beat_user[4:0];
        page_count <= page_count + 6'd1;
        page_seen[beat_user[4:0]] <= 1'b1;
      end
      if (beat_count == 7'd127)
        first_page <= 1'b0;
    end
  end

  // framing checks, in the order of their causes
  logic       page_start;
  logic       segment_end;
  logic       early_tlast;
  logic       late_tlast;
  logic       repeated_page;
  logic       page_range;
  logic       page_switch;
  logic [7:0] frame_cause;

  assign page_start = beat_count == 7'd0;
  assign segment_end = (beat_count == 7'd127) && (page_count == segment.n);
  assign early_tlast = beat_last & (expect_desc | ~segment_end);
  assign late_tlast = ~beat_last & ~expect_desc & segment_end;
  assign repeated_page = ~expect_desc & page_start & (beat_user[7:5] == 3'd0) & page_seen[beat_user[4:0]];
  assign page_range = ~expect_desc & page_start & ({2'b00, segment.n} <= beat_user);
  assign page_switch = ~expect_desc & ~page_start & (beat_user != {3'b000, current_page});

  always_comb begin
    if (early_tlast)
      frame_cause = CAUSE_EARLY_TLAST;
    else if (late_tlast)
      frame_cause = CAUSE_LATE_TLAST;
    else if (repeated_page)
      frame_cause = CAUSE_REPEATED_PAGE;
    else if (page_range)
      frame_cause = CAUSE_PAGE_RANGE;
    else if (page_switch)
      frame_cause = CAUSE_PAGE_SWITCH;
    else
      frame_cause = 8'd0;
  end

  always_ff @(posedge clk) begin
    if (desc_take)
      frame_failed <= early_tlast;
    else if (data_take && frame_cause != 8'd0)
      frame_failed <= 1'b1;
  end

  // accumulator beats
  logic [31:0] page_coef [32];

  for (genvar p = 0; p < 32; p++) begin : g_coef
    assign page_coef[p] = {gf_alpha_pow(4 * p), gf_alpha_pow(3 * p), gf_alpha_pow(2 * p), gf_alpha_pow(p)};
  end

  // Beats after a failure are dropped. The failing beat itself and those before
  // a late descriptor verdict are still written, which is harmless because the
  // bank is handed over as failed.
  assign acc_valid = data_take & ~frame_failed & ~segment.failed;
  assign acc_bank = current_bank;
  assign acc_addr = beat_count;
  assign acc_first = first_page;
  assign acc_coef = segment.mask[beat_user[4:0]] ? 32'h0 : page_coef[beat_user[4:0]];
  assign acc_data = beat_data;

  // descriptor checks, two cycles after the descriptor is taken
  logic       check1_valid;
  logic       check2_valid;
  logic       bad_fields;
  logic       mask_above_n;
  logic [3:0] group_ones [4];
  logic [3:0] group_count [4];
  logic       bad_desc;
  logic [5:0] erased_count;
  logic [31:0] pages_below_n;
  logic       desc_new;
  logic       ers_request;

  assign check_busy = check1_valid | check2_valid | ers_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= desc_take;
      check2_valid <= check1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take)
      desc_new <= beat_data[DESC_NEW_BIT];
  end

  always_comb begin
    for (int p = 0; p < 32; p++)
      pages_below_n[p] = 6'(p) < segment.n;
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_ones[g] = 4'd0;
      for (int i = 0; i < 8; i++)
        group_ones[g] = group_ones[g] + 4'(segment.mask[8 * g + i]);
    end
  end

  always_ff @(posedge clk) begin
    bad_fields <= (segment.parity == 3'd0) || (segment.parity > 3'd4)
                  || (segment.n <= 6'(segment.parity)) || (segment.n > 6'd32);
    mask_above_n <= |(segment.mask & ~pages_below_n);
    group_count <= group_ones;
  end

  assign erased_count = 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]) + 6'(group_count[3]);
  assign bad_desc = bad_fields | mask_above_n;
  assign ers_request = check2_valid & ~bad_desc & (erased_count <= 6'(segment.parity));

  always_ff @(posedge clk) begin
    if (rst)
      ers_start <= 1'b0;
    else
      ers_start <= ers_request;
  end

  assign ers_ctx = segment.ctx;
  assign ers_new = desc_new;
  assign ers_mask = segment.mask;

  always_ff @(posedge clk) begin
    if (rst)
      ers_pending <= 1'b0;
    else if (ers_start)
      ers_pending <= 1'b1;
    else if (ers_done)
      ers_pending <= 1'b0;
  end

  // bank descriptors
  logic       desc_fail;
  logic [7:0] desc_cause;

  always_comb begin
    desc_fail = 1'b1;
    if (check2_valid && bad_desc)
      desc_cause = CAUSE_BAD_DESCRIPTOR;
    else if (check2_valid && !ers_request)
      desc_cause = CAUSE_TOO_MANY_ERASURES;
    else if (ers_done && !desc_new && ers_ctx_empty)
      desc_cause = CAUSE_CONTEXT_EMPTY;
    else if (ers_done && !desc_new && ers_mask_mismatch)
      desc_cause = CAUSE_MASK_MISMATCH;
    else begin
      desc_fail = 1'b0;
      desc_cause = 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_desc <= '0;
    end else if (desc_take) begin
      bank_desc[~current_bank].tag <= beat_data[DESC_TAG_LSB +: 7];
      bank_desc[~current_bank].ctx <= beat_data[DESC_CTX_LSB +: 6];
      bank_desc[~current_bank].n <= beat_data[DESC_N_LSB +: 6];
      bank_desc[~current_bank].parity <= beat_data[DESC_P_LSB +: 3];
      bank_desc[~current_bank].erasures <= 3'd0;
      bank_desc[~current_bank].mask <= beat_data[DESC_MASK_LSB +: 32];
      bank_desc[~current_bank].lambda1 <= 8'h00;
      bank_desc[~current_bank].lambda2 <= 8'h00;
      bank_desc[~current_bank].lambda3 <= 8'h00;
      bank_desc[~current_bank].lambda4 <= 8'h00;
      bank_desc[~current_bank].failed <= beat_last;
      bank_desc[~current_bank].cause <= beat_last ? CAUSE_EARLY_TLAST : 8'd0;
    end else begin
      if (check2_valid)
        bank_desc[current_bank].erasures <= erased_count[2:0];
      if (ers_done) begin
        bank_desc[current_bank].lambda1 <= ers_lambda[7:0];
        bank_desc[current_bank].lambda2 <= ers_lambda[15:8];
        bank_desc[current_bank].lambda3 <= ers_lambda[23:16];
        bank_desc[current_bank].lambda4 <= ers_lambda[31:24];
      end

      // a descriptor cause outranks any framing cause, even one found before it
      if (desc_fail) begin
        bank_desc[current_bank].failed <= 1'b1;
        bank_desc[current_bank].cause <= desc_cause;
      end else if (data_take && !frame_failed && !segment.failed && frame_cause != 8'd0) begin
        bank_desc[current_bank].failed <= 1'b1;
        bank_desc[current_bank].cause <= frame_cause;
      end
    end
  end

  // bank hand-over
  logic [1:0] desc_complete;
  logic [1:0] segment_ended;
  logic [1:0][1:0] land_count;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_busy[b] <= 1'b0;
        bank_full[b] <= 1'b0;
        desc_complete[b] <= 1'b0;
        segment_ended[b] <= 1'b0;
        land_count[b] <= 2'd0;
      end else if (desc_take && 1'(b) != current_bank) begin
        bank_busy[b] <= 1'b1;
        desc_complete[b] <= 1'b0;
        segment_ended[b] <= beat_last;
        land_count[b] <= 2'(ACCUM_LATENCY - 1);
      end else begin
        if (bank_release[b]) begin
          bank_busy[b] <= 1'b0;
          bank_full[b] <= 1'b0;
        end else if (bank_busy[b] && segment_ended[b] && land_count[b] == 2'd0 && desc_complete[b]) begin
          bank_full[b] <= 1'b1;
        end
        if (1'(b) == current_bank && (check2_valid && !ers_request || ers_done))
          desc_complete[b] <= 1'b1;
        if (data_take && beat_last && 1'(b) == current_bank) begin
          segment_ended[b] <= 1'b1;
          land_count[b] <= 2'(ACCUM_LATENCY - 1);
        end else if (land_count[b] != 2'd0) begin
          land_count[b] <= land_count[b] - 2'd1;
        end
      end
    end
  end

endmodule
