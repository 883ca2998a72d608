// Record queue: collects the lanes' records and sends them one a cycle on the record port.
//
// Every cycle of lane results that holds a record, or ends a segment, is pushed as one group into a
// short FIFO. A serializer takes the head group into its own register and hands its records on in
// lane order, lower page first, to the port register and its skid buffer. The solver advances only
// while the FIFO has room for the group it may push next. Each parameter copy counts the records of
// its segment that are pushed and not yet transferred, and notes when the segment's last group is
// pushed. Once both say so, the segment is flushed, whatever records of other segments, or a failed
// segment's record, are still queued ahead of its own.

module rsd_records
  import rsd_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic                       clk,
  input  logic                       rst,
  output logic                       advance,

  // lane results
  input  logic [LANES-1:0]           lane_valid,
  input  logic                       lane_seg,
  input  logic [LANES-1:0][10:0]     lane_column,
  input  logic [LANES-1:0]           lane_uncorrectable,
  input  logic [LANES-1:0][1:0]      lane_rec_valid,
  input  logic [LANES-1:0][1:0][4:0] lane_rec_page,
  input  logic [LANES-1:0][1:0][7:0] lane_rec_value,
  input  logic [1:0][6:0]            seg_tag,

  // failed segment
  input  logic                       fail_push,
  input  logic [7:0]                 fail_cause,
  input  logic [6:0]                 fail_tag,

  // record port
  output logic [31:0]                rec_data,
  output logic                       rec_valid,
  input  logic                       rec_ready,

  // all records of a segment transferred
  output logic                       flush,
  output logic                       flush_seg
);

  localparam int SLOTS = 2 * LANES;
  localparam int DEPTH = 2;

  typedef struct packed {
    logic       valid;
    logic       uncorrectable;
    logic [4:0] page;
    logic [7:0] value;
  } slot_t;

  typedef struct packed {
    logic                  seg;
    logic                  own;
    logic [6:0]            tag;
    logic [10:0]           column;
    logic [SLOTS-1:0][14:0] slot;
  } group_t;

  // group from the lane outputs
  group_t group_in;
  logic   group_push;
  logic   lane_last;
  logic   lane_any;

  always_comb begin
    group_in = '0;
    lane_last = 1'b0;
    lane_any = 1'b0;
    group_in.seg = lane_seg;
    group_in.own = 1'b1;
    group_in.tag = seg_tag[lane_seg];
    group_in.column = lane_column[0];
    for (int i = 0; i < LANES; i++) begin
      slot_t low;
      slot_t high;
      low = '0;
      high = '0;
      if (lane_uncorrectable[i]) begin
        low.valid = lane_valid[i];
        low.uncorrectable = 1'b1;
      end else begin
        low.valid = lane_valid[i] & lane_rec_valid[i][0];
        low.page = lane_rec_page[i][0];
        low.value = lane_rec_value[i][0];
        high.valid = lane_valid[i] & lane_rec_valid[i][1];
        high.page = lane_rec_page[i][1];
        high.value = lane_rec_value[i][1];
      end
      group_in.slot[2 * i] = low;
      group_in.slot[2 * i + 1] = high;
      lane_any = lane_any | low.valid | high.valid;
      lane_last = lane_last | (lane_valid[i] & (lane_column[i] == 11'(COLUMNS - 1)));
    end
    // The failed-segment record goes in while the lanes are empty. It belongs to no parameter copy.
    if (fail_push) begin
      group_in = '0;
      group_in.tag = fail_tag;
      group_in.slot[0] = {1'b1, 1'b1, 5'd0, fail_cause};
    end
  end

  assign group_push = advance & (fail_push | (lane_valid[0] & (lane_any | lane_last)));

  // group FIFO
  group_t                   fifo [DEPTH];
  logic [$clog2(DEPTH)-1:0] wr_ptr;
  logic [$clog2(DEPTH)-1:0] rd_ptr;
  logic [$clog2(DEPTH):0]   count;
  logic [$clog2(DEPTH):0]   count_next;
  logic                     fifo_pop;

  always_ff @(posedge clk) begin
    if (group_push) begin
      fifo[wr_ptr] <= group_in;
    end
  end

  assign count_next = count + ($clog2(DEPTH) + 1)'(group_push) - ($clog2(DEPTH) + 1)'(fifo_pop);

  // The solver may push on any edge where advance is high, so advance needs a free entry after
  // this edge even if nothing is popped on the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      advance <= 1'b0;
    end else begin
      if (group_push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (fifo_pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count_next;
      advance <= count_next < ($clog2(DEPTH) + 1)'(DEPTH);
    end
  end

  // serializer
  group_t           current;
  logic             current_valid;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pending_after;
  logic             take_record;
  logic             current_done;
  logic             up_ready;
  slot_t            picked;
  logic [10:0]      picked_column;

  always_comb begin
    pick = '0;
    picked = '0;
    picked_column = current.column;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (pending[j]) begin
        pick = '0;
        pick[j] = 1'b1;
        picked = current.slot[j];
        picked_column = current.column + 11'(j / 2);
      end
    end
  end

  assign take_record = current_valid & (|pending) & up_ready;
  assign pending_after = take_record ? (pending & ~pick) : pending;
  assign current_done = current_valid & (pending_after == '0);
  assign fifo_pop = (count != '0) & (~current_valid | current_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      pending <= '0;
    end else if (fifo_pop) begin
      current_valid <= 1'b1;
      for (int j = 0; j < SLOTS; j++) begin
        pending[j] <= fifo[rd_ptr].slot[j][14];
      end
    end else begin
      current_valid <= current_valid & ~current_done;
      pending <= pending_after;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      current <= fifo[rd_ptr];
    end
  end

  // port register and skid buffer
  logic [31:0] skid_data;
  logic        skid_valid;
  logic        skid_seg;
  logic        skid_own;
  logic        out_seg;
  logic        out_own;
  logic [31:0] up_data;
  logic        out_free;

  assign up_data = {current.tag, picked.uncorrectable, picked.value, picked_column, picked.page};
  assign up_ready = ~skid_valid;
  assign out_free = rec_ready | ~rec_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      rec_valid <= skid_valid | take_record;
      skid_valid <= 1'b0;
    end else if (take_record) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rec_data <= skid_valid ? skid_data : up_data;
      out_seg <= skid_valid ? skid_seg : current.seg;
      out_own <= skid_valid ? skid_own : current.own;
    end
    if (~out_free & take_record) begin
      skid_data <= up_data;
      skid_seg <= current.seg;
      skid_own <= current.own;
    end
  end

  // segment flush
  // A copy's count holds its segment's records in the FIFO, the serializer and the port registers:
  // at most DEPTH + 1 groups and the two port registers.
  localparam int COUNT_BITS = $clog2((DEPTH + 1) * SLOTS + 3);

  logic [$clog2(SLOTS + 1)-1:0] push_records;
  logic                         rec_taken;
  logic [1:0][COUNT_BITS-1:0]   seg_records;
  logic [1:0]                   seg_last;
  logic [1:0]                   flush_ready;

  always_comb begin
    push_records = '0;
    for (int j = 0; j < SLOTS; j++) begin
      push_records = push_records + ($clog2(SLOTS + 1))'(group_in.slot[j][14]);
    end
  end

  assign rec_taken = rec_valid & rec_ready & out_own;

  for (genvar s = 0; s < 2; s++) begin : g_flush
    logic own_push;
    logic own_taken;

    assign own_push = group_push & ~fail_push & (lane_seg == 1'(s));
    assign own_taken = rec_taken & (out_seg == 1'(s));
    assign flush_ready[s] = seg_last[s] & (seg_records[s] == '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        seg_records[s] <= '0;
      end else begin
        seg_records[s] <= seg_records[s] + (own_push ? COUNT_BITS'(push_records) : '0)
                          - COUNT_BITS'(own_taken);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_last <= '0;
      flush <= 1'b0;
      flush_seg <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (group_push & ~fail_push & lane_last & (lane_seg == 1'(s))) begin
          seg_last[s] <= 1'b1;
        end
      end
      flush <= |flush_ready;
      flush_seg <= ~flush_ready[0];
      if (flush_ready[0]) begin
        seg_last[0] <= 1'b0;
      end else if (flush_ready[1]) begin
        seg_last[1] <= 1'b0;
      end
    end
  end

endmodule
