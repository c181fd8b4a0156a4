// ---------------------------------------------------------------------------
// dbf.sv : deblocking filter top level
// ---------------------------------------------------------------------------

module dbf
  import dbf_pkg::*;
#(
  parameter int CHROMA_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_in_valid,
  input  logic [119:0] pix_in_data,
  output logic         pix_in_ready,

  input  logic         par_in_valid,
  input  logic [63:0]  par_in_data,
  output logic         par_in_ready,

  output logic         pix_out_valid,
  output logic [119:0] pix_out_data,
  input  logic         pix_out_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_sync_n;

  dbf_sync #(.WIDTH(1)) u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  // Unit resets
  // Each unit takes its reset from a register of its own, placed with the
  // unit, so that no reset net crosses the die within one cycle. All units
  // enter and leave reset in the same cycle.
  logic reset_sequencer_n;
  logic reset_strength_n;
  logic reset_pix_in_n;
  logic reset_vertical_n;
  logic reset_xbar_n;
  logic reset_horizontal_n;
  logic reset_line_buffer_n;
  logic reset_pix_out_n;

  dbf_reset_stage u_reset_sequencer (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_sequencer_n)
  );

  dbf_reset_stage u_reset_strength (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_strength_n)
  );

  dbf_reset_stage u_reset_pix_in (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_pix_in_n)
  );

  dbf_reset_stage u_reset_vertical (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_vertical_n)
  );

  dbf_reset_stage u_reset_xbar (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_xbar_n)
  );

  dbf_reset_stage u_reset_horizontal (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_horizontal_n)
  );

  dbf_reset_stage u_reset_line_buffer (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_line_buffer_n)
  );

  dbf_reset_stage u_reset_pix_out (
    .clk         (clk),
    .reset_in_n  (reset_sync_n),
    .reset_out_n (reset_pix_out_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Handshake outputs are registers, which hold their last value in the
  // first cycle of a reset, so the reset of the unit that drives each one
  // masks it.
  logic pix_in_ready_q;
  logic pix_out_valid_q;
  logic reg_ack_q;

  assign pix_in_ready  = pix_in_ready_q  & reset_pix_in_n;
  assign pix_out_valid = pix_out_valid_q & reset_pix_out_n;
  assign reg_ack       = reg_ack_q       & reset_sequencer_n;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                                       cfg_format_422;
  logic [12:0]                                cfg_width;
  logic [12:0]                                cfg_height;
  logic [CQP_TABLES*CQP_ENTRIES*CQP_WIDTH-1:0] cqp_table;
  logic                                       mismatch_valid;
  logic [6:0]                                 mismatch_expected_x;
  logic [6:0]                                 mismatch_expected_y;
  logic [6:0]                                 mismatch_received_x;
  logic [6:0]                                 mismatch_received_y;
  logic                                       ctu_accepted;
  logic                                       picture_start;
  logic                                       picture_done;
  logic [3:0]                                 worst_latency;
  logic                                       latency_clear;

  dbf_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (reset_sequencer_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack_q),
    .reg_rdata           (reg_rdata),
    .cfg_format_422      (cfg_format_422),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cqp_table           (cqp_table),
    .mismatch_valid      (mismatch_valid),
    .mismatch_expected_x (mismatch_expected_x),
    .mismatch_expected_y (mismatch_expected_y),
    .mismatch_received_x (mismatch_received_x),
    .mismatch_received_y (mismatch_received_y),
    .ctu_accepted        (ctu_accepted),
    .picture_start       (picture_start),
    .picture_done        (picture_done),
    .worst_latency       (worst_latency),
    .latency_clear       (latency_clear)
  );

  // ==========================================================================
  // Strength unit and chroma grid mapper
  // ==========================================================================

  logic         ctx_valid;
  logic         ctx_ready;
  ctu_context_t ctx;
  logic         vrec_valid;
  logic         vrec_ready;
  edge_record_t vrec;
  logic         hrec_even_valid;
  logic         hrec_even_ready;
  edge_record_t hrec_even;
  logic         hrec_odd_valid;
  logic         hrec_odd_ready;
  edge_record_t hrec_odd;

  dbf_strength u_strength (
    .clk                 (clk),
    .rst_n               (reset_strength_n),
    .scan_en             (scan_en),
    .par_in_valid        (par_in_valid),
    .par_in_data         (par_in_data),
    .par_in_ready        (par_in_ready),
    .cfg_format_422      (cfg_format_422),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cqp_table           (cqp_table),
    .ctx_valid           (ctx_valid),
    .ctx_ready           (ctx_ready),
    .ctx                 (ctx),
    .vrec_valid          (vrec_valid),
    .vrec_ready          (vrec_ready),
    .vrec                (vrec),
    .hrec_even_valid     (hrec_even_valid),
    .hrec_even_ready     (hrec_even_ready),
    .hrec_even           (hrec_even),
    .hrec_odd_valid      (hrec_odd_valid),
    .hrec_odd_ready      (hrec_odd_ready),
    .hrec_odd            (hrec_odd),
    .mismatch_valid      (mismatch_valid),
    .mismatch_expected_x (mismatch_expected_x),
    .mismatch_expected_y (mismatch_expected_y),
    .mismatch_received_x (mismatch_received_x),
    .mismatch_received_y (mismatch_received_y),
    .ctu_accepted        (ctu_accepted)
  );

  // A picture starts with the context of its first CTU
  assign picture_start = ctx_valid & ctx_ready & ctx.first_row & ctx.first_in_row;

  // ==========================================================================
  // Sample input and vertical pass
  // ==========================================================================

  logic                  beat_valid;
  logic                  beat_ready;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  beat_ctu_first;
  logic                  beat_band_first;
  ctu_context_t          beat_ctx;

  dbf_pix_in u_pix_in (
    .clk             (clk),
    .rst_n           (reset_pix_in_n),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_data     (pix_in_data),
    .pix_in_ready    (pix_in_ready_q),
    .ctx_valid       (ctx_valid),
    .ctx_ready       (ctx_ready),
    .ctx             (ctx),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_ctu_first  (beat_ctu_first),
    .beat_band_first (beat_band_first),
    .beat_ctx        (beat_ctx)
  );

  logic [2:0]               rotation;
  logic [PORTS-1:0]         req_valid;
  logic [PORTS-1:0]         req_write;
  logic [PORTS*8-1:0]       req_address;
  logic [PORTS*120-1:0]     req_data;
  logic [PORTS-1:0]         rsp_valid;
  logic [PORTS*120-1:0]     rsp_data;

  logic [1:0]               vertical_req_valid;
  logic [1:0]               vertical_req_write;
  logic [15:0]              vertical_req_address;
  logic [239:0]             vertical_req_data;
  logic                     vband_valid;
  logic [3:0]               vband_index;
  logic                     hctx_valid;
  logic                     hctx_ready;
  ctu_context_t             hctx;
  logic                     release_valid;
  logic                     release_slot;
  logic [3:0]               release_band;

  dbf_vertical_pass #(.CHROMA_LANES(CHROMA_LANES)) u_vertical_pass (
    .clk             (clk),
    .rst_n           (reset_vertical_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_ctu_first  (beat_ctu_first),
    .beat_band_first (beat_band_first),
    .beat_ctx        (beat_ctx),
    .vrec_valid      (vrec_valid),
    .vrec_ready      (vrec_ready),
    .vrec            (vrec),
    .rotation        (rotation),
    .req_valid       (vertical_req_valid),
    .req_write       (vertical_req_write),
    .req_address     (vertical_req_address),
    .req_data        (vertical_req_data),
    .rsp_valid       ({rsp_valid[PORT_VWRITE_B], rsp_valid[PORT_VWRITE_A]}),
    .rsp_data        ({rsp_data[120*PORT_VWRITE_B +: 120], rsp_data[120*PORT_VWRITE_A +: 120]}),
    .vband_valid     (vband_valid),
    .vband_index     (vband_index),
    .hctx_valid      (hctx_valid),
    .hctx_ready      (hctx_ready),
    .hctx            (hctx),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_band    (release_band)
  );

  // ==========================================================================
  // Horizontal pass, line buffer and sample output
  // ==========================================================================

  logic [3:0]          horizontal_req_valid;
  logic [3:0]          horizontal_req_write;
  logic [31:0]         horizontal_req_address;
  logic [479:0]        horizontal_req_data;
  logic [1:0]          output_req_valid;
  logic [1:0]          output_req_write;
  logic [15:0]         output_req_address;
  logic [239:0]        output_req_data;

  logic                hread_valid;
  logic [10:0]         hread_group;
  logic                hread_return;
  logic                hwrite_valid;
  logic [10:0]         hwrite_group;
  logic [239:0]        hwrite_word;
  logic                oread_valid;
  logic [10:0]         oread_group;
  logic                oread_return;
  logic                cwrite_valid;
  logic [10:0]         cwrite_group;
  logic                cwrite_flush;
  logic [239:0]        cwrite_word;
  logic [79:0]         cwrite_chroma;
  logic [239:0]        line_read_word;
  logic [79:0]         line_read_chroma;

  logic                window_valid;
  logic                window_ready;
  ctu_context_t        window_context;
  logic [2:0]          done_windows;
  logic [4:0]          done_rows;
  logic [2:0]          copied_windows;

  dbf_horizontal_pass #(.CHROMA_LANES(CHROMA_LANES)) u_horizontal_pass (
    .clk            (clk),
    .rst_n          (reset_horizontal_n),
    .scan_en        (scan_en),
    .hrec_even_valid (hrec_even_valid),
    .hrec_even_ready (hrec_even_ready),
    .hrec_even       (hrec_even),
    .hrec_odd_valid  (hrec_odd_valid),
    .hrec_odd_ready  (hrec_odd_ready),
    .hrec_odd        (hrec_odd),
    .hctx_valid     (hctx_valid),
    .hctx_ready     (hctx_ready),
    .hctx           (hctx),
    .vband_valid    (vband_valid),
    .vband_index    (vband_index),
    .rotation       (rotation),
    .req_valid      (horizontal_req_valid),
    .req_write      (horizontal_req_write),
    .req_address    (horizontal_req_address),
    .req_data       (horizontal_req_data),
    .rsp_valid      ({rsp_valid[PORT_HWRITE_B], rsp_valid[PORT_HREAD_B],
                      rsp_valid[PORT_HWRITE_A], rsp_valid[PORT_HREAD_A]}),
    .rsp_data       ({rsp_data[120*PORT_HWRITE_B +: 120], rsp_data[120*PORT_HREAD_B +: 120],
                      rsp_data[120*PORT_HWRITE_A +: 120], rsp_data[120*PORT_HREAD_A +: 120]}),
    .lb_read_valid  (hread_valid),
    .lb_read_group  (hread_group),
    .lb_read_return (hread_return),
    .lb_read_word   (line_read_word),
    .lb_read_chroma (line_read_chroma),
    .lb_write_valid (hwrite_valid),
    .lb_write_group (hwrite_group),
    .lb_write_word  (hwrite_word),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window_context (window_context),
    .done_windows   (done_windows),
    .done_rows      (done_rows),
    .copied_windows (copied_windows)
  );

  dbf_line_buffer u_line_buffer (
    .clk           (clk),
    .rst_n         (reset_line_buffer_n),
    .scan_en       (scan_en),
    .hread_valid   (hread_valid),
    .hread_group   (hread_group),
    .hread_return  (hread_return),
    .hwrite_valid  (hwrite_valid),
    .hwrite_group  (hwrite_group),
    .hwrite_word   (hwrite_word),
    .oread_valid   (oread_valid),
    .oread_group   (oread_group),
    .oread_return  (oread_return),
    .cwrite_valid  (cwrite_valid),
    .cwrite_group  (cwrite_group),
    .cwrite_flush  (cwrite_flush),
    .cwrite_word   (cwrite_word),
    .cwrite_chroma (cwrite_chroma),
    .read_word     (line_read_word),
    .read_chroma   (line_read_chroma)
  );

  dbf_pix_out u_pix_out (
    .clk             (clk),
    .rst_n           (reset_pix_out_n),
    .scan_en         (scan_en),
    .pix_out_valid   (pix_out_valid_q),
    .pix_out_data    (pix_out_data),
    .pix_out_ready   (pix_out_ready),
    .rotation        (rotation),
    .req_valid       (output_req_valid),
    .req_write       (output_req_write),
    .req_address     (output_req_address),
    .req_data        (output_req_data),
    .rsp_valid       ({rsp_valid[PORT_OUTREAD], rsp_valid[PORT_LBREAD]}),
    .rsp_data        ({rsp_data[120*PORT_OUTREAD +: 120], rsp_data[120*PORT_LBREAD +: 120]}),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_band    (release_band),
    .picture_done    (picture_done),
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window_context  (window_context),
    .done_windows    (done_windows),
    .done_rows       (done_rows),
    .copied_windows  (copied_windows),
    .lb_read_valid   (oread_valid),
    .lb_read_group   (oread_group),
    .lb_read_return  (oread_return),
    .lb_read_word    (line_read_word),
    .lb_read_chroma  (line_read_chroma),
    .lb_write_valid  (cwrite_valid),
    .lb_write_group  (cwrite_group),
    .lb_write_flush  (cwrite_flush),
    .lb_write_word   (cwrite_word),
    .lb_write_chroma (cwrite_chroma)
  );

  // ==========================================================================
  // Crossbar and working store
  // ==========================================================================

  always_comb begin
    req_valid   = '0;
    req_write   = '0;
    req_address = '0;
    req_data    = '0;

    req_valid[PORT_VWRITE_A]                 = vertical_req_valid[0];
    req_write[PORT_VWRITE_A]                 = vertical_req_write[0];
    req_address[8*PORT_VWRITE_A +: 8]        = vertical_req_address[7:0];
    req_data[120*PORT_VWRITE_A +: 120]       = vertical_req_data[119:0];
    req_valid[PORT_VWRITE_B]                 = vertical_req_valid[1];
    req_write[PORT_VWRITE_B]                 = vertical_req_write[1];
    req_address[8*PORT_VWRITE_B +: 8]        = vertical_req_address[15:8];
    req_data[120*PORT_VWRITE_B +: 120]       = vertical_req_data[239:120];

    req_valid[PORT_HREAD_A]                  = horizontal_req_valid[0];
    req_write[PORT_HREAD_A]                  = horizontal_req_write[0];
    req_address[8*PORT_HREAD_A +: 8]         = horizontal_req_address[7:0];
    req_data[120*PORT_HREAD_A +: 120]        = horizontal_req_data[119:0];
    req_valid[PORT_HWRITE_A]                 = horizontal_req_valid[1];
    req_write[PORT_HWRITE_A]                 = horizontal_req_write[1];
    req_address[8*PORT_HWRITE_A +: 8]        = horizontal_req_address[15:8];
    req_data[120*PORT_HWRITE_A +: 120]       = horizontal_req_data[239:120];
    req_valid[PORT_HREAD_B]                  = horizontal_req_valid[2];
    req_write[PORT_HREAD_B]                  = horizontal_req_write[2];
    req_address[8*PORT_HREAD_B +: 8]         = horizontal_req_address[23:16];
    req_data[120*PORT_HREAD_B +: 120]        = horizontal_req_data[359:240];
    req_valid[PORT_HWRITE_B]                 = horizontal_req_valid[3];
    req_write[PORT_HWRITE_B]                 = horizontal_req_write[3];
    req_address[8*PORT_HWRITE_B +: 8]        = horizontal_req_address[31:24];
    req_data[120*PORT_HWRITE_B +: 120]       = horizontal_req_data[479:360];

    req_valid[PORT_LBREAD]                   = output_req_valid[0];
    req_write[PORT_LBREAD]                   = output_req_write[0];
    req_address[8*PORT_LBREAD +: 8]          = output_req_address[7:0];
    req_data[120*PORT_LBREAD +: 120]         = output_req_data[119:0];
    req_valid[PORT_OUTREAD]                  = output_req_valid[1];
    req_write[PORT_OUTREAD]                  = output_req_write[1];
    req_address[8*PORT_OUTREAD +: 8]         = output_req_address[15:8];
    req_data[120*PORT_OUTREAD +: 120]        = output_req_data[239:120];
  end

  dbf_xbar #(
    .WRITERS (PORT_WRITERS),
    .READERS (PORT_READERS)
  ) u_xbar (
    .clk           (clk),
    .rst_n         (reset_xbar_n),
    .scan_en       (scan_en),
    .rotation      (rotation),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_address   (req_address),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .latency_clear (latency_clear),
    .worst_latency (worst_latency)
  );

endmodule
