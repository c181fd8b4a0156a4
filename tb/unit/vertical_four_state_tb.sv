// ---------------------------------------------------------------------------
// vertical_four_state_tb.sv : unknown-free control outputs after reset
// ---------------------------------------------------------------------------

module vertical_four_state_tb;

  import dbf_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES  = 60;
  localparam int RUN_CYCLES   = 600;
  localparam int GROUPS       = 4;
  localparam int ROWS         = 8;
  localparam int CTUS         = 2;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic                    scan_en;
  logic                    pix_in_valid;
  logic [BEAT_WIDTH-1:0]   pix_in_data;
  logic                    pix_in_ready;
  logic                    ctx_valid;
  logic                    ctx_ready;
  ctu_context_t            ctx;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [BEAT_WIDTH-1:0]   beat_data;
  logic                    beat_ctu_first;
  logic                    beat_band_first;
  ctu_context_t            beat_ctx;
  logic                    vrec_valid;
  logic                    vrec_ready;
  edge_record_t            vrec;
  logic [2:0]              rotation;
  logic [1:0]              req_valid;
  logic [1:0]              req_write;
  logic [2*BANK_ADDR-1:0]  req_address;
  logic [2*BEAT_WIDTH-1:0] req_data;
  logic [1:0]              rsp_valid;
  logic [2*BEAT_WIDTH-1:0] rsp_data;
  logic                    vband_valid;
  logic [3:0]              vband_index;
  logic                    hctx_valid;
  logic                    hctx_ready;
  ctu_context_t            hctx;
  logic                    release_valid;
  logic                    release_slot;
  logic [3:0]              release_band;

  dbf_pix_in u_pix_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pix_in_valid    (pix_in_valid),
    .pix_in_data     (pix_in_data),
    .pix_in_ready    (pix_in_ready),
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

  dbf_vertical_pass u_pass (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .vband_valid     (vband_valid),
    .vband_index     (vband_index),
    .hctx_valid      (hctx_valid),
    .hctx_ready      (hctx_ready),
    .hctx            (hctx),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_band    (release_band)
  );

  always #5 clk = ~clk;

  // Rotation as the crossbar counts it
  always @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 3'd0;
    end else begin
      rotation <= rotation + 3'd1;
    end
  end

  // ==========================================================================
  // Stimulus: X while idle, then two CTUs of a picture 16 samples wide, each
  // first in its row, so no left-edge read is made
  // ==========================================================================

  int cycle;
  int beats_sent;
  int records_sent;
  int contexts_sent;
  int bands_reported;
  int passed;
  int failed;

  function automatic ctu_context_t context_of(input int index);
    ctu_context_t value;
    value                 = '0;
    value.ctu_x           = 7'd0;
    value.groups          = 5'(GROUPS);
    value.rows            = 7'(ROWS);
    value.first_in_row    = 1'b1;
    value.last_in_row     = 1'b1;
    value.first_row       = (index == 0);
    value.last_row        = (index == CTUS - 1);
    value.last_in_picture = (index == CTUS - 1);
    return value;
  endfunction

  // Random record with short luma sides, as at the last edge of a band
  function automatic edge_record_t random_record();
    logic [95:0]  bits;
    edge_record_t value;
    bits          = {$urandom(), $urandom(), $urandom()};
    value         = bits[EDGE_RECORD_WIDTH-1:0];
    value.y_len_p = 3'd1;
    value.y_len_q = 3'd1;
    return value;
  endfunction

  always @(posedge clk) begin
    bit running;

    cycle++;
    running = (cycle > RESET_CYCLES + IDLE_CYCLES);

    if (rst_n && pix_in_valid && pix_in_ready) begin
      beats_sent++;
    end
    if (rst_n && vrec_valid && vrec_ready) begin
      records_sent++;
    end
    if (rst_n && ctx_valid && ctx_ready) begin
      contexts_sent++;
    end

    // Control outputs after the reset, every cycle
    if (cycle > RESET_CYCLES + 1) begin
      if ((^{pix_in_ready, ctx_ready, beat_valid, vrec_ready, req_valid, vband_valid, hctx_valid}) === 1'bx) begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL cycle %0d: unknown control output: ready %b ctx %b beat %b vrec %b req %b vband %b hctx %b",
                   cycle, pix_in_ready, ctx_ready, beat_valid, vrec_ready, req_valid, vband_valid, hctx_valid);
        end
      end else begin
        passed++;
      end
      if (req_valid != 2'b00 && (^req_write) === 1'bx) begin
        failed++;
      end
    end

    // Release each band as it is reported
    release_valid <= rst_n && vband_valid;
    release_slot  <= (bands_reported >= ROWS / 4);
    release_band  <= vband_index;
    if (rst_n && vband_valid) begin
      bands_reported++;
    end

    rst_n      <= (cycle >= RESET_CYCLES);
    scan_en    <= 1'b0;
    rsp_valid  <= 2'b00;
    rsp_data   <= 'x;
    hctx_ready <= running ? 1'b1 : 1'bx;

    if (!running) begin
      pix_in_valid <= (cycle < RESET_CYCLES) ? 1'bx : 1'b0;
      pix_in_data  <= 'x;
      ctx_valid    <= (cycle < RESET_CYCLES) ? 1'bx : 1'b0;
      ctx          <= 'x;
      vrec_valid   <= (cycle < RESET_CYCLES) ? 1'bx : 1'b0;
      vrec         <= 'x;
    end else begin
      pix_in_valid <= (beats_sent < CTUS * GROUPS * ROWS);
      pix_in_data  <= {$urandom(), $urandom(), $urandom(), $urandom()};
      ctx_valid    <= (contexts_sent < CTUS);
      ctx          <= context_of(contexts_sent);
      vrec_valid   <= (records_sent < CTUS * GROUPS * ROWS / 4);
      vrec         <= random_record();
    end
  end

  initial begin
    cycle          = 0;
    beats_sent     = 0;
    records_sent   = 0;
    contexts_sent  = 0;
    bands_reported = 0;
    passed         = 0;
    failed         = 0;
    rst_n          = 1'bx;
    release_valid  = 1'b0;

    repeat (RESET_CYCLES + IDLE_CYCLES + RUN_CYCLES) @(posedge clk);
    #1;

    if (beats_sent != CTUS * GROUPS * ROWS || bands_reported != CTUS * ROWS / 4) begin
      failed++;
      $display("FAIL: %0d beats taken and %0d bands reported", beats_sent, bands_reported);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
