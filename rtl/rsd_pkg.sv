// Shared types, field positions and GF(2^8) helpers of the stripe decoder

`ifndef RSD_LANES
`define RSD_LANES 3
`endif

package rsd_pkg;

  // size parameter
  localparam int LANES_DEFAULT = `RSD_LANES;

  // stripe geometry
  localparam int PAGES = 32;
  localparam int BEATS_PER_PAGE = 128;
  localparam int COLUMNS = 2048;
  localparam int MAX_PARITY = 4;

  // descriptor beat fields (s_axis_tdata)
  localparam int DESC_CTX_LSB = 0;
  localparam int DESC_NEW_BIT = 7;
  localparam int DESC_N_LSB = 8;
  localparam int DESC_P_LSB = 16;
  localparam int DESC_TAG_LSB = 24;
  localparam int DESC_MASK_LSB = 32;

  // segment failure causes, sent as the value of a segment record
  localparam logic [7:0] CAUSE_EARLY_TLAST = 8'd1;
  localparam logic [7:0] CAUSE_LATE_TLAST = 8'd2;
  localparam logic [7:0] CAUSE_REPEATED_PAGE = 8'd3;
  localparam logic [7:0] CAUSE_PAGE_RANGE = 8'd4;
  localparam logic [7:0] CAUSE_PAGE_SWITCH = 8'd5;
  localparam logic [7:0] CAUSE_CONTEXT_EMPTY = 8'd6;
  localparam logic [7:0] CAUSE_MASK_MISMATCH = 8'd7;
  localparam logic [7:0] CAUSE_TOO_MANY_ERASURES = 8'd8;
  localparam logic [7:0] CAUSE_BAD_DESCRIPTOR = 8'd9;

  // segment parameters held per syndrome bank
  typedef struct packed {
    logic [6:0] tag;
    logic [5:0] ctx;
    logic [5:0] n;
    logic [2:0] parity;
    logic [2:0] erasures;
    logic [31:0] mask;
    logic [7:0] lambda4;
    logic [7:0] lambda3;
    logic [7:0] lambda2;
    logic [7:0] lambda1;
    logic failed;
    logic [7:0] cause;
  } bank_desc_t;

  // correction record (rec_data)
  typedef struct packed {
    logic [6:0] tag;
    logic uncorrectable;
    logic [7:0] value;
    logic [10:0] column;
    logic [4:0] page;
  } record_t;

  // GF(2^8), polynomial x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] acc;
    logic [7:0] shifted;
    acc = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) acc = acc ^ shifted;
      shifted = gf_xtime(shifted);
    end
    gf_mul = acc;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    gf_square = gf_mul(a, a);
  endfunction

  // a^254 by square and multiply; the inverse of 0 reads 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] a2;
    logic [7:0] a3;
    logic [7:0] a6;
    logic [7:0] a12;
    logic [7:0] a15;
    logic [7:0] a30;
    logic [7:0] a60;
    logic [7:0] a120;
    logic [7:0] a126;
    logic [7:0] a127;
    a2 = gf_square(a);
    a3 = gf_mul(a2, a);
    a6 = gf_square(a3);
    a12 = gf_square(a6);
    a15 = gf_mul(a12, a3);
    a30 = gf_square(a15);
    a60 = gf_square(a30);
    a120 = gf_square(a60);
    a126 = gf_mul(a120, a6);
    a127 = gf_mul(a126, a);
    gf_inv = gf_square(a127);
  endfunction

  // alpha^k for k = 0..254
  function automatic logic [7:0] gf_alpha_pow(input int k);
    logic [7:0] acc;
    acc = 8'h01;
    for (int i = 0; i < (k % 255); i++) acc = gf_xtime(acc);
    gf_alpha_pow = acc;
  endfunction

endpackage
