// ---------------------------------------------------------------------------
// horizontal_tb.sv : unit testbench of the horizontal pass and output
// ---------------------------------------------------------------------------

module horizontal_tb;

  import dbf_pkg::*;

  parameter int CHROMA_LANES = 2;

  localparam int MAX_CTUS     = 64;
  localparam int MAX_RECORDS  = 32768;
  localparam int MAX_BEATS    = 65536;
  localparam int REPORT_LIMIT = 10;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]                  config_word  [6];
  logic [31:0]                  context_word [MAX_CTUS];
  logic [EDGE_RECORD_WIDTH-1:0] record_even  [MAX_RECORDS];
  logic [EDGE_RECORD_WIDTH-1:0] record_odd   [MAX_RECORDS];
  logic [BEAT_WIDTH-1:0]        store_word   [MAX_BEATS];
  logic [BEAT_WIDTH-1:0]        expected     [MAX_BEATS];
  logic [19:0]                  window_word  [MAX_CTUS];

  int    ctu_count;
  int    record_count [2];
  int    expected_count;
  int    picture_count;
  int    ready_percent;
  int    band_gap;
  int    seed;
  int    dump_file;
  string case_directory;
  string dump_path;

  initial begin
    if (!$value$plusargs("case=%s", case_directory)) begin
      $fatal(1, "no +case=DIRECTORY");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("band_gap=%d", band_gap)) begin
      band_gap = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    dump_file = 0;
    if ($value$plusargs("dump=%s", dump_path)) begin
      dump_file = $fopen(dump_path, "w");
    end
    $readmemh({case_directory, "/config.hex"}, config_word);
    $readmemh({case_directory, "/context.hex"}, context_word);
    $readmemh({case_directory, "/record_even.hex"}, record_even);
    $readmemh({case_directory, "/record_odd.hex"}, record_odd);
    $readmemh({case_directory, "/store.hex"}, store_word);
    $readmemh({case_directory, "/expected.hex"}, expected);
    $readmemh({case_directory, "/window.hex"}, window_word);
    ctu_count      = int'(config_word[0]);
    record_count[0] = int'(config_word[1]);
    record_count[1] = int'(config_word[5]);
    expected_count = int'(config_word[3]);
    picture_count  = int'(config_word[4]);
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk;
  logic rst_n;
  logic scan_en;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b0;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // ==========================================================================
  // Devices under test and the crossbar
  // ==========================================================================

  logic [2:0]                  rotation;
  logic [PORTS-1:0]            xbar_valid;
  logic [PORTS-1:0]            xbar_write;
  logic [PORTS*BANK_ADDR-1:0]  xbar_address;
  logic [PORTS*BEAT_WIDTH-1:0] xbar_data;
  logic [PORTS-1:0]            xbar_rsp_valid;
  logic [PORTS*BEAT_WIDTH-1:0] xbar_rsp_data;
  logic [3:0]                  worst_latency;

  logic [1:0]         hrec_valid;
  logic [1:0]         hrec_ready;
  edge_record_t       hrec [2];
  logic               hctx_valid;
  logic               hctx_ready;
  ctu_context_t       hctx;
  logic               vband_valid;
  logic [3:0]         vband_index;

  logic [3:0]         h_req_valid;
  logic [3:0]         h_req_write;
  logic [31:0]        h_req_address;
  logic [479:0]       h_req_data;
  logic [1:0]         o_req_valid;
  logic [1:0]         o_req_write;
  logic [15:0]        o_req_address;
  logic [239:0]       o_req_data;

  logic               lb_hread_valid;
  logic [10:0]        lb_hread_group;
  logic               lb_hread_return;
  logic               lb_hwrite_valid;
  logic [10:0]        lb_hwrite_group;
  logic [239:0]       lb_hwrite_word;
  logic               lb_oread_valid;
  logic [10:0]        lb_oread_group;
  logic               lb_oread_return;
  logic               lb_cwrite_valid;
  logic [10:0]        lb_cwrite_group;
  logic               lb_cwrite_flush;
  logic [239:0]       lb_cwrite_word;
  logic [79:0]        lb_cwrite_chroma;
  logic [239:0]       lb_read_word;
  logic [79:0]        lb_read_chroma;

  logic               window_valid;
  logic               window_ready;
  ctu_context_t       window_context;
  logic [2:0]         done_windows;
  logic [4:0]         done_rows;
  logic [2:0]         copied_windows;

  logic               pix_out_valid;
  logic [119:0]       pix_out_data;
  logic               pix_out_ready;
  logic               release_valid;
  logic               release_slot;
  logic [3:0]         release_band;
  logic               picture_done;

  logic               v_valid_0;
  logic               v_valid_4;
  logic [7:0]         v_address_0;
  logic [7:0]         v_address_4;
  logic [119:0]       v_data_0;
  logic [119:0]       v_data_4;

  dbf_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rotation      (rotation),
    .req_valid     (xbar_valid),
    .req_write     (xbar_write),
    .req_address   (xbar_address),
    .req_data      (xbar_data),
    .rsp_valid     (xbar_rsp_valid),
    .rsp_data      (xbar_rsp_data),
    .latency_clear (1'b0),
    .worst_latency (worst_latency)
  );

  // Ports 0 and 4 bench vertical pass, 1 and 5 output, 2, 3, 6, 7 horizontal pass
  assign xbar_valid   = {h_req_valid[3], h_req_valid[2], o_req_valid[1], v_valid_4,
                         h_req_valid[1], h_req_valid[0], o_req_valid[0], v_valid_0};
  assign xbar_write   = {h_req_write[3], h_req_write[2], o_req_write[1], 1'b1,
                         h_req_write[1], h_req_write[0], o_req_write[0], 1'b1};
  assign xbar_address = {h_req_address[31:24], h_req_address[23:16], o_req_address[15:8], v_address_4,
                         h_req_address[15:8], h_req_address[7:0], o_req_address[7:0], v_address_0};
  assign xbar_data    = {h_req_data[479:360], h_req_data[359:240], o_req_data[239:120], v_data_4,
                         h_req_data[239:120], h_req_data[119:0], o_req_data[119:0], v_data_0};

  dbf_horizontal_pass #(
    .CHROMA_LANES (CHROMA_LANES)
  ) u_horizontal (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hrec_even_valid (hrec_valid[0]),
    .hrec_even_ready (hrec_ready[0]),
    .hrec_even       (hrec[0]),
    .hrec_odd_valid  (hrec_valid[1]),
    .hrec_odd_ready  (hrec_ready[1]),
    .hrec_odd        (hrec[1]),
    .hctx_valid     (hctx_valid),
    .hctx_ready     (hctx_ready),
    .hctx           (hctx),
    .vband_valid    (vband_valid),
    .vband_index    (vband_index),
    .rotation       (rotation),
    .req_valid      (h_req_valid),
    .req_write      (h_req_write),
    .req_address    (h_req_address),
    .req_data       (h_req_data),
    .rsp_valid      ({xbar_rsp_valid[7], xbar_rsp_valid[6], xbar_rsp_valid[3], xbar_rsp_valid[2]}),
    .rsp_data       ({xbar_rsp_data[7*120 +: 120], xbar_rsp_data[6*120 +: 120],
                      xbar_rsp_data[3*120 +: 120], xbar_rsp_data[2*120 +: 120]}),
    .lb_read_valid  (lb_hread_valid),
    .lb_read_group  (lb_hread_group),
    .lb_read_return (lb_hread_return),
    .lb_read_word   (lb_read_word),
    .lb_read_chroma (lb_read_chroma),
    .lb_write_valid (lb_hwrite_valid),
    .lb_write_group (lb_hwrite_group),
    .lb_write_word  (lb_hwrite_word),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window_context (window_context),
    .done_windows   (done_windows),
    .done_rows      (done_rows),
    .copied_windows (copied_windows)
  );

  dbf_line_buffer u_line_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hread_valid   (lb_hread_valid),
    .hread_group   (lb_hread_group),
    .hread_return  (lb_hread_return),
    .hwrite_valid  (lb_hwrite_valid),
    .hwrite_group  (lb_hwrite_group),
    .hwrite_word   (lb_hwrite_word),
    .oread_valid   (lb_oread_valid),
    .oread_group   (lb_oread_group),
    .oread_return  (lb_oread_return),
    .cwrite_valid  (lb_cwrite_valid),
    .cwrite_group  (lb_cwrite_group),
    .cwrite_flush  (lb_cwrite_flush),
    .cwrite_word   (lb_cwrite_word),
    .cwrite_chroma (lb_cwrite_chroma),
    .read_word     (lb_read_word),
    .read_chroma   (lb_read_chroma)
  );

  dbf_pix_out u_pix_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_ready   (pix_out_ready),
    .rotation        (rotation),
    .req_valid       (o_req_valid),
    .req_write       (o_req_write),
    .req_address     (o_req_address),
    .req_data        (o_req_data),
    .rsp_valid       ({xbar_rsp_valid[5], xbar_rsp_valid[1]}),
    .rsp_data        ({xbar_rsp_data[5*120 +: 120], xbar_rsp_data[1*120 +: 120]}),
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
    .lb_read_valid   (lb_oread_valid),
    .lb_read_group   (lb_oread_group),
    .lb_read_return  (lb_oread_return),
    .lb_read_word    (lb_read_word),
    .lb_read_chroma  (lb_read_chroma),
    .lb_write_valid  (lb_cwrite_valid),
    .lb_write_group  (lb_cwrite_group),
    .lb_write_flush  (lb_cwrite_flush),
    .lb_write_word   (lb_cwrite_word),
    .lb_write_chroma (lb_cwrite_chroma)
  );

  // ==========================================================================
  // Behavioural vertical pass: writes each CTU, vertically filtered, band by
  // band into its slot through ports 0 and 4 once the band is released, and
  // pulses the band in the cycle after its last write is held
  // ==========================================================================

  typedef enum logic [1:0] {V_CONTEXT, V_OWN, V_WRITE, V_PULSE} vertical_state_t;

  vertical_state_t v_state;
  int              v_ctu;
  int              v_band;
  int              v_base;
  int              v_left;
  bit [63:0]       v_issued;
  bit              owned [2][16];
  int              errors;
  int              releases;

  function automatic ctu_context_t context_of(int k);
    return ctu_context_t'(context_word[k]);
  endfunction

  function automatic int band_words(int k);
    return 4 * int'(context_of(k).groups);
  endfunction

  function automatic int ctu_bands(int k);
    return int'(context_of(k).rows) / 4;
  endfunction

  // Word n of a band is row n % 4 of group n / 4, as store.hex lists them
  function automatic logic [2:0] word_bank(int n, int band);
    logic [5:0] y;
    logic [3:0] g;
    y = 6'(4 * band + n % 4);
    g = 4'(n / 4);
    return {y[2] ^ g[0], y[1:0]};
  endfunction

  function automatic logic [7:0] word_address(int k, int n, int band);
    logic [5:0] y;
    logic [3:0] g;
    y = 6'(4 * band + n % 4);
    g = 4'(n / 4);
    return {1'(k % 2), y[5:3], g};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_state     <= V_CONTEXT;
      v_ctu       <= 0;
      v_band      <= 0;
      v_base      <= 0;
      v_left      <= 0;
      v_issued    <= '0;
      v_valid_0   <= 1'b0;
      v_valid_4   <= 1'b0;
      v_address_0 <= '0;
      v_address_4 <= '0;
      v_data_0    <= '0;
      v_data_4    <= '0;
      vband_valid <= 1'b0;
      vband_index <= '0;
      hctx_valid  <= 1'b0;
      hctx        <= '0;
      releases    <= 0;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 16; b++) begin
          owned[s][b] <= 1'b0;
        end
      end
    end else begin
      v_valid_0   <= 1'b0;
      v_valid_4   <= 1'b0;
      vband_valid <= 1'b0;

      case (v_state)
        V_CONTEXT: begin
          if (v_ctu < ctu_count) begin
            if (!hctx_valid) begin
              hctx_valid <= 1'b1;
              hctx       <= context_of(v_ctu);
            end else if (hctx_ready) begin
              hctx_valid <= 1'b0;
              v_state    <= V_OWN;
            end
          end
        end

        V_OWN: begin
          // Gaps only in the first CTU of each row, so that the windows
          // after it show whether the pass recovers from waiting for bands
          if (!owned[v_ctu % 2][v_band] && (!context_of(v_ctu).first_in_row || ($urandom % 100) >= band_gap)) begin
            owned[v_ctu % 2][v_band] <= 1'b1;
            v_left                   <= band_words(v_ctu);
            v_issued                 <= '0;
            v_state                  <= V_WRITE;
          end
        end

        V_WRITE: begin
          bit [63:0] issued;
          int        count;
          issued = v_issued;
          count  = 0;
          for (int port = 0; port < 8; port += 4) begin
            logic [2:0] bank;
            bank = rotation + 3'd1 + 3'(port);
            for (int n = 0; n < band_words(v_ctu); n++) begin
              if (!issued[n] && word_bank(n, v_band) == bank) begin
                issued[n] = 1'b1;
                count    += 1;
                if (port == 0) begin
                  v_valid_0   <= 1'b1;
                  v_address_0 <= word_address(v_ctu, n, v_band);
                  v_data_0    <= store_word[v_base + band_words(v_ctu) * v_band + n];
                end else begin
                  v_valid_4   <= 1'b1;
                  v_address_4 <= word_address(v_ctu, n, v_band);
                  v_data_4    <= store_word[v_base + band_words(v_ctu) * v_band + n];
                end
                break;
              end
            end
          end
          v_issued <= issued;
          v_left   <= v_left - count;
          if (v_left == count) begin
            v_state <= V_PULSE;
          end
        end

        V_PULSE: begin
          vband_valid <= 1'b1;
          vband_index <= 4'(v_band);
          if (v_band == ctu_bands(v_ctu) - 1) begin
            v_band  <= 0;
            v_base  <= v_base + band_words(v_ctu) * ctu_bands(v_ctu);
            v_ctu   <= v_ctu + 1;
            v_state <= V_CONTEXT;
          end else begin
            v_band  <= v_band + 1;
            v_state <= V_OWN;
          end
        end

        default: begin
          v_state <= V_CONTEXT;
        end
      endcase

      if (release_valid) begin
        releases <= releases + 1;
        owned[release_slot][release_band] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Edge records: the even and odd streams, each with its own random gaps
  // in the runs with back-pressure
  // ==========================================================================

  int record_index [2];

  for (genvar r = 0; r < 2; r++) begin : gen_record_driver
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hrec_valid[r]   <= 1'b0;
        hrec[r]         <= '0;
        record_index[r] <= 0;
      end else if (!hrec_valid[r] || hrec_ready[r]) begin
        if (record_index[r] < record_count[r] && ($urandom % 100) < ready_percent) begin
          hrec_valid[r]   <= 1'b1;
          hrec[r]         <= edge_record_t'(r == 0 ? record_even[record_index[r]] : record_odd[record_index[r]]);
          record_index[r] <= record_index[r] + 1;
        end else begin
          hrec_valid[r] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pass cycles: four for every issue slot in which an item of the window
  // could go but for the pass's own pacing, lanes, flight check and buffers
  // ==========================================================================

  int pass_frames [MAX_CTUS];
  int windows_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_started <= 0;
      for (int k = 0; k < MAX_CTUS; k++) begin
        pass_frames[k] <= 0;
      end
    end else begin
      logic [1:0] ready;
      int         stream;
      int         lag;
      if (u_horizontal.window_start) begin
        windows_started <= windows_started + 1;
      end
      for (int s = 0; s < 2; s++) begin
        ready[s] = u_horizontal.candidate_valid[s] && u_horizontal.candidate[s].active &&
                   u_horizontal.gate_open[s] && u_horizontal.order_ok[s];
      end
      if (u_horizontal.decision && ready != 2'b00) begin
        stream = u_horizontal.item_issue ? int'(u_horizontal.issue_stream) : (ready[1] ? 1 : 0);
        lag    = int'(3'(u_horizontal.window_index[0] - u_horizontal.candidate[stream].window));
        pass_frames[windows_started - 1 - lag] <= pass_frames[windows_started - 1 - lag] + 1;
      end
    end
  end

  // Unit rows reported in order
  logic [4:0] last_done_rows;
  int         row_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_done_rows <= '0;
      row_errors     <= 0;
    end else begin
      last_done_rows <= done_rows;
      if (done_rows != last_done_rows && done_rows != last_done_rows + 5'd1 && done_rows != 5'd0) begin
        $display("ERROR cycle %0d: done_rows steps from %0d to %0d", cycle, last_done_rows, done_rows);
        row_errors <= row_errors + 1;
      end
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int passed;
  int failed;
  int out_index;
  int window_index;
  int window_left;
  int window_end   [MAX_CTUS];
  int pass_end     [MAX_CTUS];
  int pass_windows;
  int pictures;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_ready <= 1'b0;
    end else begin
      pix_out_ready <= ($urandom % 100) < ready_percent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed       <= 0;
      failed       <= 0;
      out_index    <= 0;
      window_index <= 0;
      window_left  <= 0;
      pictures     <= 0;
    end else begin
      if (pix_out_valid && pix_out_ready) begin
        if (dump_file != 0) begin
          $fdisplay(dump_file, "%030h", pix_out_data);
        end
        if (out_index >= expected_count) begin
          failed <= failed + 1;
          if (failed < REPORT_LIMIT) begin
            $display("ERROR cycle %0d: beat %0d beyond the %0d expected", cycle, out_index, expected_count);
          end
        end else if (pix_out_data === expected[out_index]) begin
          passed <= passed + 1;
        end else begin
          failed <= failed + 1;
          if (failed < REPORT_LIMIT) begin
            $display("ERROR cycle %0d: beat %0d of window %0d is %030h, expected %030h",
                     cycle, out_index, window_index, pix_out_data, expected[out_index]);
          end
        end
        out_index <= out_index + 1;
        if (window_left == int'(window_word[window_index][15:0]) - 1) begin
          window_end[window_index] <= cycle;
          window_index             <= window_index + 1;
          window_left              <= 0;
        end else begin
          window_left <= window_left + 1;
        end
      end
      if (picture_done) begin
        pictures <= pictures + 1;
      end
    end
  end

  // Horizontal pass window completions
  logic [2:0] last_done_windows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_done_windows <= '0;
      pass_windows      <= 0;
    end else begin
      last_done_windows <= done_windows;
      if (done_windows != last_done_windows) begin
        pass_end[pass_windows] <= cycle;
        pass_windows           <= pass_windows + 1;
      end
    end
  end

  // ==========================================================================
  // Finish
  // ==========================================================================

  int bands_total;
  int full_count;
  int full_worst;
  int full_sum;
  int pass_worst;
  int cycles_full;
  int cycles_any;

  initial begin
    int limit;
    @(posedge rst_n);
    limit = 64 * expected_count + 20000;
    while (out_index < expected_count && cycle < limit) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);

    bands_total = 0;
    for (int k = 0; k < ctu_count; k++) begin
      bands_total += ctu_bands(k);
    end

    // Output cycles per full window, first in each row excluded
    full_count  = 0;
    full_worst  = 0;
    full_sum    = 0;
    pass_worst  = 0;
    cycles_full = 0;
    cycles_any  = 0;
    for (int k = 0; k < window_index; k++) begin
      if (4 * pass_frames[k] > cycles_any) begin
        cycles_any = 4 * pass_frames[k];
      end
      if (window_word[k][16] && 4 * pass_frames[k] > cycles_full) begin
        cycles_full = 4 * pass_frames[k];
      end
    end
    for (int k = 1; k < window_index; k++) begin
      if (window_word[k][16] && !context_of(k).first_in_row && !context_of(k - 1).first_in_row) begin
        full_count += 1;
        full_sum   += window_end[k] - window_end[k - 1];
        if (window_end[k] - window_end[k - 1] > full_worst) begin
          full_worst = window_end[k] - window_end[k - 1];
        end
        if (k < pass_windows && pass_end[k] - pass_end[k - 1] > pass_worst) begin
          pass_worst = pass_end[k] - pass_end[k - 1];
        end
      end
    end

    if (out_index < expected_count) begin
      $display("ERROR: %0d of %0d beats after %0d cycles", out_index, expected_count, cycle);
      failed += expected_count - out_index;
    end
    if (releases != bands_total) begin
      $display("ERROR: %0d band releases, %0d bands written", releases, bands_total);
      failed += 1;
    end
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 16; b++) begin
        if (owned[s][b]) begin
          $display("ERROR: slot %0d band %0d never released", s, b);
          failed += 1;
        end
      end
    end
    if (pictures != picture_count) begin
      $display("ERROR: %0d picture_done pulses for %0d pictures", pictures, picture_count);
      failed += 1;
    end
    if (errors != 0) begin
      failed += errors;
    end
    failed += row_errors;

    $display("chroma lanes %0d, ready %0d%%: %0d windows, %0d full", CHROMA_LANES, ready_percent, window_index, full_count);
    if (full_count != 0) begin
      $display("output cycles per full window: worst %0d, mean %0d; horizontal pass worst %0d",
               full_worst, full_sum / full_count, pass_worst);
    end
    $display("pass cycles per window: worst %0d, per full window: worst %0d", cycles_any, cycles_full);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Releases only of bands that are written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= 0;
    end else if (release_valid && !owned[release_slot][release_band]) begin
      errors <= errors + 1;
      $display("ERROR cycle %0d: release of slot %0d band %0d, which is not written", cycle, release_slot, release_band);
    end
  end

endmodule
