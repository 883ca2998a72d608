// Stripe-level Reed-Solomon erasure-and-error decoder

module rsd
  import rsd_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // stripe input
  input  logic [127:0] s_axis_tdata,
  input  logic [7:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // page output
  output logic [63:0]  m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // correction records
  output logic [31:0]  rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,

  // control
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement, which drives scan_out from scan_in.
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic cfg_rst;

  rsd_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  rsd_reset_sync u_cfg_reset_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // ingest to accumulator
  logic         acc_valid;
  logic         acc_bank;
  logic [6:0]   acc_addr;
  logic         acc_first;
  logic [31:0]  acc_coef;
  logic [127:0] acc_data;

  // erasure locator
  logic         ers_start;
  logic [5:0]   ers_ctx;
  logic         ers_new;
  logic [31:0]  ers_mask;
  logic         ers_done;
  logic [31:0]  ers_lambda;
  logic         ers_ctx_empty;
  logic         ers_mask_mismatch;

  // bank hand-over
  logic [1:0]       bank_full;
  bank_desc_t [1:0] bank_desc;
  logic [1:0]       bank_release;

  rsd_ingest u_ingest (
    .clk               (core_clk),
    .rst               (core_rst),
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

  rsd_erasure u_erasure (
    .clk               (core_clk),
    .rst               (core_rst),
    .ers_start         (ers_start),
    .ers_ctx           (ers_ctx),
    .ers_new           (ers_new),
    .ers_mask          (ers_mask),
    .ers_done          (ers_done),
    .ers_lambda        (ers_lambda),
    .ers_ctx_empty     (ers_ctx_empty),
    .ers_mask_mismatch (ers_mask_mismatch)
  );

  // accumulator to syndrome memory
  logic [7:0]       mem_rd_en;
  logic [7:0]       mem_rd_bank;
  logic [7:0][6:0]  mem_rd_addr;
  logic [7:0][63:0] mem_rd_data;
  logic [7:0]       mem_wr_en;
  logic [7:0]       mem_wr_bank;
  logic [7:0][6:0]  mem_wr_addr;
  logic [7:0][63:0] mem_wr_data;

  rsd_accum u_accum (
    .clk         (core_clk),
    .rst         (core_rst),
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

  // syndrome memory
  logic [7:0]       sol_rd_en;
  logic             sol_rd_bank;
  logic [6:0]       sol_rd_addr;
  logic [7:0][63:0] sol_rd_data;

  rsd_synd_mem u_synd_mem (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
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

  // solver
  logic                       advance;
  logic [LANES-1:0]           lane_valid;
  logic                       lane_seg;
  logic [LANES-1:0][10:0]     lane_column;
  logic [LANES-1:0]           lane_uncorrectable;
  logic [LANES-1:0][3:0][7:0] lane_slot_value;
  logic [LANES-1:0][1:0]      lane_rec_valid;
  logic [LANES-1:0][1:0][4:0] lane_rec_page;
  logic [LANES-1:0][1:0][7:0] lane_rec_value;
  logic [1:0][6:0]            seg_tag;
  logic                       fail_push;
  logic [7:0]                 fail_cause;
  logic [6:0]                 fail_tag;
  logic                       recon_start;
  logic                       recon_start_seg;
  logic [2:0]                 recon_start_erasures;
  logic [31:0]                recon_start_mask;
  logic [6:0]                 recon_start_tag;
  logic                       recon_records_done;
  logic                       recon_idle;
  logic                       recon_seg_done;
  logic                       records_flush;
  logic                       records_flush_seg;

  // status events
  logic                       ev_seg_done;
  logic                       ev_seg_failed;
  logic [7:0]                 ev_fail_cause;
  logic [6:0]                 ev_fail_tag;
  logic [LANES-1:0]           ev_col_corrected;
  logic [LANES-1:0]           ev_col_uncorrectable;
  logic [LANES-1:0][1:0]      ev_sym_corrected;

  rsd_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .advance              (advance),
    .bank_full            (bank_full),
    .bank_desc            (bank_desc),
    .bank_release         (bank_release),
    .sol_rd_en            (sol_rd_en),
    .sol_rd_bank          (sol_rd_bank),
    .sol_rd_addr          (sol_rd_addr),
    .sol_rd_data          (sol_rd_data),
    .out_valid            (lane_valid),
    .out_seg              (lane_seg),
    .out_column           (lane_column),
    .out_uncorrectable    (lane_uncorrectable),
    .out_slot_value       (lane_slot_value),
    .out_rec_valid        (lane_rec_valid),
    .out_rec_page         (lane_rec_page),
    .out_rec_value        (lane_rec_value),
    .seg_tag              (seg_tag),
    .fail_push            (fail_push),
    .fail_cause           (fail_cause),
    .fail_tag             (fail_tag),
    .recon_start          (recon_start),
    .recon_start_seg      (recon_start_seg),
    .recon_start_erasures (recon_start_erasures),
    .recon_start_mask     (recon_start_mask),
    .recon_start_tag      (recon_start_tag),
    .recon_records_done   (recon_records_done),
    .recon_idle           (recon_idle),
    .recon_seg_done       (recon_seg_done),
    .records_flush        (records_flush),
    .records_flush_seg    (records_flush_seg),
    .ev_seg_done          (ev_seg_done),
    .ev_seg_failed        (ev_seg_failed),
    .ev_fail_cause        (ev_fail_cause),
    .ev_fail_tag          (ev_fail_tag),
    .ev_col_corrected     (ev_col_corrected),
    .ev_col_uncorrectable (ev_col_uncorrectable),
    .ev_sym_corrected     (ev_sym_corrected)
  );

  rsd_recon #(
    .LANES (LANES)
  ) u_recon (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .lane_valid      (lane_valid),
    .lane_seg        (lane_seg),
    .lane_column     (lane_column),
    .lane_slot_value (lane_slot_value),
    .start           (recon_start),
    .start_seg       (recon_start_seg),
    .start_erasures  (recon_start_erasures),
    .start_mask      (recon_start_mask),
    .start_tag       (recon_start_tag),
    .records_done    (recon_records_done),
    .idle            (recon_idle),
    .seg_done        (recon_seg_done),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready)
  );

  rsd_records #(
    .LANES (LANES)
  ) u_records (
    .clk                (core_clk),
    .rst                (core_rst),
    .advance            (advance),
    .lane_valid         (lane_valid),
    .lane_seg           (lane_seg),
    .lane_column        (lane_column),
    .lane_uncorrectable (lane_uncorrectable),
    .lane_rec_valid     (lane_rec_valid),
    .lane_rec_page      (lane_rec_page),
    .lane_rec_value     (lane_rec_value),
    .seg_tag            (seg_tag),
    .fail_push          (fail_push),
    .fail_cause         (fail_cause),
    .fail_tag           (fail_tag),
    .rec_data           (rec_data),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .flush              (records_flush),
    .flush_seg          (records_flush_seg)
  );

  // status and control
  logic        cmd_clear_cfg;
  logic        cmd_irq_clear_cfg;
  logic [2:0]  cmd_irq_mask_cfg;
  logic [31:0] seg_done_count;
  logic [31:0] seg_failed_count;
  logic [31:0] col_corrected_count;
  logic [31:0] col_uncorrectable_count;
  logic [31:0] sym_corrected_count;
  logic [2:0]  irq_status;
  logic [6:0]  last_fail_tag;
  logic [3:0]  last_fail_cause;

  rsd_status #(
    .LANES (LANES)
  ) u_status (
    .clk                     (core_clk),
    .rst                     (core_rst),
    .ev_seg_done             (ev_seg_done),
    .ev_seg_failed           (ev_seg_failed),
    .ev_fail_cause           (ev_fail_cause),
    .ev_fail_tag             (ev_fail_tag),
    .ev_col_corrected        (ev_col_corrected),
    .ev_col_uncorrectable    (ev_col_uncorrectable),
    .ev_sym_corrected        (ev_sym_corrected),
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

  rsd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                     (cfg_clk),
    .rst                     (cfg_rst),
    .s_axil_awaddr           (s_axil_awaddr),
    .s_axil_awvalid          (s_axil_awvalid),
    .s_axil_awready          (s_axil_awready),
    .s_axil_wdata            (s_axil_wdata),
    .s_axil_wstrb            (s_axil_wstrb),
    .s_axil_wvalid           (s_axil_wvalid),
    .s_axil_wready           (s_axil_wready),
    .s_axil_bresp            (s_axil_bresp),
    .s_axil_bvalid           (s_axil_bvalid),
    .s_axil_bready           (s_axil_bready),
    .s_axil_araddr           (s_axil_araddr),
    .s_axil_arvalid          (s_axil_arvalid),
    .s_axil_arready          (s_axil_arready),
    .s_axil_rdata            (s_axil_rdata),
    .s_axil_rresp            (s_axil_rresp),
    .s_axil_rvalid           (s_axil_rvalid),
    .s_axil_rready           (s_axil_rready),
    .irq                     (irq),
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

endmodule
