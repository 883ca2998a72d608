// Reconstruction buffer: stages the rebuilt bytes of erased pages and drains them on m_axis.
//
// Slot s holds the s-th erased page of the segment in macro s. The lanes' slot bytes are collected
// eight columns to a word, and the word is written on the edge that brings its last column, merged
// from the staging register and that cycle's bytes. After the segment's last column the slots are
// read out in order, 256 words each. The macros are single-port, so the solver starts a segment with
// erased pages only while this buffer is idle, and it stays busy until the segment's records are out.

module rsd_recon
  import rsd_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       advance,

  // lane results
  input  logic [LANES-1:0]           lane_valid,
  input  logic                       lane_seg,
  input  logic [LANES-1:0][10:0]     lane_column,
  input  logic [LANES-1:0][3:0][7:0] lane_slot_value,

  // segment from the solver
  input  logic                       start,
  input  logic                       start_seg,
  input  logic [2:0]                 start_erasures,
  input  logic [31:0]                start_mask,
  input  logic [6:0]                 start_tag,
  input  logic                       records_done,
  output logic                       idle,
  output logic                       seg_done,

  // page output
  output logic [63:0]                m_axis_tdata,
  output logic [15:0]                m_axis_tuser,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready
);

  // segment state
  logic        busy;
  logic        staging;
  logic        draining;
  logic        records_seen;
  logic        seg;
  logic [2:0]  erasures;
  logic [31:0] drain_mask;
  logic [6:0]  tag;

  // staging
  logic                 capture;
  logic [3:0][7:0][7:0] stage;
  logic [3:0][7:0][7:0] stage_next;
  logic [3:0][7:0][7:0] word;
  logic                 word_done;
  logic [7:0]           word_addr;
  logic                 seg_end;
  logic                 stage_clk;

  assign capture = advance & staging & lane_valid[0] & (lane_seg == seg);

  // Lanes up to the one that brings byte 7 belong to the word being written, any after it start
  // the next word.
  always_comb begin
    stage_next = stage;
    word = stage;
    word_done = 1'b0;
    word_addr = lane_column[0][10:3];
    seg_end = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i]) begin
        for (int s = 0; s < 4; s++) begin
          stage_next[s][lane_column[i][2:0]] = lane_slot_value[i][s];
          if (!word_done) begin
            word[s][lane_column[i][2:0]] = lane_slot_value[i][s];
          end
        end
        if (!word_done && lane_column[i][2:0] == 3'd7) begin
          word_done = 1'b1;
          word_addr = lane_column[i][10:3];
        end
        if (lane_column[i] == 11'(COLUMNS - 1)) begin
          seg_end = 1'b1;
        end
      end
    end
  end

  rsd_clock_gate u_stage_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= stage_next;
  end

  // drain reads
  logic [1:0]  drain_slot;
  logic [7:0]  drain_addr;
  logic        reads_done;
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [4:0]  read_page;
  logic        read_last;
  logic        read_issue;
  logic        read_take;
  logic        up_ready;
  logic [4:0]  drain_page;
  logic        path_empty;

  always_comb begin
    drain_page = '0;
    for (int p = PAGES - 1; p >= 0; p--) begin
      if (drain_mask[p]) begin
        drain_page = 5'(p);
      end
    end
  end

  assign read_take = read_valid & up_ready;
  assign read_issue = draining & ~reads_done & (~read_valid | read_take);

  // segment control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      staging <= 1'b0;
      draining <= 1'b0;
      records_seen <= 1'b0;
      reads_done <= 1'b0;
      read_valid <= 1'b0;
      drain_slot <= '0;
      drain_addr <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        staging <= 1'b1;
        records_seen <= 1'b0;
      end
      if (records_done) begin
        records_seen <= 1'b1;
      end

      if (capture & seg_end) begin
        staging <= 1'b0;
        draining <= 1'b1;
        reads_done <= 1'b0;
        drain_slot <= '0;
        drain_addr <= '0;
      end

      if (read_issue) begin
        drain_addr <= drain_addr + 1'b1;
        if (drain_addr == 8'hFF) begin
          drain_slot <= drain_slot + 1'b1;
          reads_done <= 3'(drain_slot) + 3'd1 == erasures;
        end
      end

      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (read_take) begin
        read_valid <= 1'b0;
      end

      if (draining & reads_done & path_empty) begin
        draining <= 1'b0;
      end
      if (busy & ~staging & ~draining & records_seen) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seg <= start_seg;
      erasures <= start_erasures;
      tag <= start_tag;
    end
    if (start) begin
      drain_mask <= start_mask;
    end else if (read_issue & (drain_addr == 8'hFF)) begin
      drain_mask <= drain_mask & (drain_mask - 32'd1);
    end
    if (read_issue) begin
      read_slot <= drain_slot;
      read_page <= drain_page;
      read_last <= drain_addr == 8'hFF;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= busy & ~staging & ~draining & records_seen;
    end
  end

  assign idle = ~busy;

  // Macro clocks run only while a segment with erased pages is here.
  logic ram_clk;

  rsd_clock_gate u_ram_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (ram_clk)
  );

  logic [3:0][63:0] ram_rd_data;

  for (genvar k = 0; k < 4; k++) begin : g_page
    logic       ram_en;
    logic       ram_wr_en;
    logic [7:0] ram_addr;

    assign ram_wr_en = capture & word_done & (3'(k) < erasures);
    assign ram_en = ram_wr_en | (read_issue & (drain_slot == 2'(k)));
    assign ram_addr = staging ? word_addr : drain_addr;

    rsd_sp_ram_256x64 u_ram (
      .clk     (ram_clk),
      .en      (ram_en),
      .wr_en   (ram_wr_en),
      .addr    (ram_addr),
      .wr_data (word[k]),
      .rd_data (ram_rd_data[k])
    );
  end

  // port register and skid buffer
  logic [63:0] up_data;
  logic [15:0] up_user;
  logic        up_last;
  logic [63:0] skid_data;
  logic [15:0] skid_user;
  logic        skid_last;
  logic        skid_valid;
  logic        out_free;

  assign up_data = ram_rd_data[read_slot];
  assign up_user = {4'd0, tag, read_page};
  assign up_last = read_last;
  assign up_ready = ~skid_valid;
  assign out_free = m_axis_tready | ~m_axis_tvalid;
  assign path_empty = ~read_valid & ~skid_valid & ~m_axis_tvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid | read_take;
      skid_valid <= 1'b0;
    end else if (read_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      m_axis_tdata <= skid_valid ? skid_data : up_data;
      m_axis_tuser <= skid_valid ? skid_user : up_user;
      m_axis_tlast <= skid_valid ? skid_last : (read_take & up_last);
    end
    if (~out_free & read_take) begin
      skid_data <= up_data;
      skid_user <= up_user;
      skid_last <= up_last;
    end
  end

endmodule
