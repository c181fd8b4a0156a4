// ---------------------------------------------------------------------------
// strength_tb.sv : unit testbench of the strength unit
// ---------------------------------------------------------------------------

module strength_tb;

  import dbf_pkg::*;

  localparam int MAX_BEATS    = 1 << 17;
  localparam int MAX_RECORDS  = 1 << 16;
  localparam int TABLE_WORDS  = 57;
  localparam int REPORT_LIMIT = 10;
  localparam int IDLE_LIMIT   = 20000;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]                  config_words [8];
  logic [31:0]                  table_words  [TABLE_WORDS];
  logic [63:0]                  beats        [MAX_BEATS];
  logic [EDGE_RECORD_WIDTH-1:0] expected_v   [MAX_RECORDS];
  logic [EDGE_RECORD_WIDTH-1:0] expected_he  [MAX_RECORDS];
  logic [EDGE_RECORD_WIDTH-1:0] expected_ho  [MAX_RECORDS];

  string case_dir;
  int    beat_count;
  int    record_count;
  int    ctu_count;
  int    input_gaps;
  int    output_stalls;
  int    seed;
  int    reset_at;
  int    expected_mismatches;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 clk;
  logic                 rst_n;
  logic                 par_in_valid;
  logic [63:0]          par_in_data;
  logic                 par_in_ready;
  logic                 cfg_format_422;
  logic [12:0]          cfg_width;
  logic [12:0]          cfg_height;
  logic [3*76*7-1:0]    cqp_table;
  logic                 ctx_valid;
  logic                 ctx_ready;
  ctu_context_t         ctx;
  logic                 vrec_valid;
  logic                 vrec_ready;
  edge_record_t         vrec;
  logic                 hrec_even_valid;
  logic                 hrec_even_ready;
  edge_record_t         hrec_even;
  logic                 hrec_odd_valid;
  logic                 hrec_odd_ready;
  edge_record_t         hrec_odd;
  logic                 mismatch_valid;
  logic [6:0]           mismatch_expected_x;
  logic [6:0]           mismatch_expected_y;
  logic [6:0]           mismatch_received_x;
  logic [6:0]           mismatch_received_y;
  logic                 ctu_accepted;

  dbf_strength u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int  beat_index;
  int  cycle;
  int  first_beat_cycle;
  int  last_beat_cycle;
  int  blocked_cycles;
  int  context_count;
  int  mismatch_count;
  int  accepted_count;
  int  random_state;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7FFF;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/strength";
    end
    if (!$value$plusargs("gaps=%d", input_gaps)) begin
      input_gaps = 0;
    end
    if (!$value$plusargs("stalls=%d", output_stalls)) begin
      output_stalls = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("mismatches=%d", expected_mismatches)) begin
      expected_mismatches = 0;
    end
    random_state = seed;

    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/tables.hex"}, table_words);
    $readmemh({case_dir, "/par_in.hex"}, beats);
    $readmemh({case_dir, "/vrec.hex"}, expected_v);
    $readmemh({case_dir, "/hrec_even.hex"}, expected_he);
    $readmemh({case_dir, "/hrec_odd.hex"}, expected_ho);

    cfg_format_422 = config_words[0][0];
    cfg_width      = config_words[1][12:0];
    cfg_height     = config_words[2][12:0];
    beat_count     = config_words[4];
    record_count   = (config_words[1] / 4) * (config_words[2] / 4) * config_words[6];
    ctu_count      = ((config_words[1] + 63) / 64) * ((config_words[2] + 63) / 64) * config_words[6];

    // Register layout: entry e of table t is byte e mod 4 of word 19 t + e / 4
    for (int t = 0; t < 3; t++) begin
      for (int e = 0; e < 76; e++) begin
        cqp_table[7*(76*t+e) +: 7] = table_words[19*t + e/4][8*(e%4) +: 7];
      end
    end

    $display("case %s: %0dx%0d %s, %0d beats, %0d records per stream, gaps %0d%%, stalls %0d%%, reset at %0d",
             case_dir, cfg_width, cfg_height, cfg_format_422 ? "4:2:2" : "4:4:4",
             beat_count, record_count, input_gaps, output_stalls, reset_at);
  end

  // Macro contents are undefined after a reset
  task automatic scramble_macros();
    for (int i = 0; i < 256; i++) begin
      u_dut.gen_line[0].u_sram.u_sram.memory[i]    = 'x;
      u_dut.gen_line[1].u_sram.u_sram.memory[i]    = 'x;
      u_dut.u_vertical_store.u_sram.u_sram.memory[i]   = 'x;
      u_dut.u_horizontal_store.u_sram.u_sram.memory[i] = 'x;
    end
  endtask

  // Reset, and optionally a second reset in mid-traffic after which the
  // stream starts again from its first beat
  initial begin
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      #1;
      rst_n = 1'b0;
      scramble_macros();
      repeat (4) @(posedge clk);
      #1;
      rst_n = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      par_in_valid     <= 1'b0;
      par_in_data      <= '0;
      vrec_ready       <= 1'b0;
      hrec_even_ready  <= 1'b0;
      hrec_odd_ready   <= 1'b0;
      ctx_ready        <= 1'b0;
      beat_index       = 0;
      cycle            = 0;
      first_beat_cycle = -1;
      last_beat_cycle  = 0;
      blocked_cycles   = 0;
    end else begin
      cycle++;
      if (par_in_valid & !par_in_ready) begin
        blocked_cycles++;
      end
      if (par_in_valid & par_in_ready) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end
      if (!par_in_valid | par_in_ready) begin
        if ((beat_index < beat_count) & !chance(input_gaps)) begin
          par_in_valid <= 1'b1;
          par_in_data  <= beats[beat_index];
          beat_index++;
        end else begin
          par_in_valid <= 1'b0;
          par_in_data  <= 'x;
        end
      end
      vrec_ready <= !chance(output_stalls);
      hrec_even_ready <= !chance(output_stalls);
      hrec_odd_ready  <= !chance(output_stalls);
      ctx_ready  <= !chance(output_stalls);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int vertical_seen;
  int horizontal_seen;
  int even_seen;
  int odd_seen;
  int context_errors;
  int passed;
  int failed;
  int reported;
  int idle;

  function automatic string describe(input edge_record_t r);
    return $sformatf({"y en %0d len %0d/%0d beta %0d tc %0d no %0d/%0d",
                      " | cb en %0d long %0d/%0d beta %0d tc %0d",
                      " | cr en %0d long %0d/%0d beta %0d tc %0d | ctb %0d"},
                     r.y_enable, r.y_len_p, r.y_len_q, r.y_beta, r.y_tc, r.y_no_p, r.y_no_q,
                     r.cb_enable, r.cb_long_p, r.cb_long_q, r.cb_beta, r.cb_tc,
                     r.cr_enable, r.cr_long_p, r.cr_long_q, r.cr_beta, r.cr_tc, r.ctb_boundary);
  endfunction

  // Contexts come in raster order, picture after picture
  task check_context(input int index, input ctu_context_t got);
    int           columns;
    int           rows;
    int           position;
    int           ctu_y;
    ctu_context_t want;
    columns  = (int'(cfg_width) + 63) / 64;
    rows     = (int'(cfg_height) + 63) / 64;
    position = index % (columns * rows);
    want.ctu_x           = 7'(position % columns);
    ctu_y                = position / columns;
    want.first_in_row    = (want.ctu_x == 0);
    want.first_row       = (ctu_y == 0);
    want.last_in_row     = (int'(want.ctu_x) == columns - 1);
    want.last_row        = (ctu_y == rows - 1);
    want.last_in_picture = want.last_in_row & want.last_row;
    want.groups          = 5'((want.last_in_row ? int'(cfg_width) - 64 * (columns - 1) : 64) / 4);
    want.rows            = 7'(want.last_row ? int'(cfg_height) - 64 * (rows - 1) : 64);
    want.format_422      = cfg_format_422;
    if (got !== want) begin
      context_errors++;
      if (reported < REPORT_LIMIT) begin
        $display("context %0d: got %h, expected %h", index, got, want);
        reported++;
      end
    end
  endtask

  task check_record(input string stream, input int index, input edge_record_t got,
                              input logic [EDGE_RECORD_WIDTH-1:0] want);
    if (index >= record_count) begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        $display("%s record %0d: beyond the expected %0d records", stream, index, record_count);
        reported++;
      end
    end else if (got === edge_record_t'(want)) begin
      passed++;
    end else begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        $display("%s record %0d differs", stream, index);
        $display("  got      %s", describe(got));
        $display("  expected %s", describe(edge_record_t'(want)));
        reported++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      vertical_seen   = 0;
      horizontal_seen = 0;
      even_seen       = 0;
      odd_seen        = 0;
      passed          = 0;
      failed          = 0;
      reported        = 0;
      context_count   = 0;
      context_errors  = 0;
      mismatch_count  = 0;
      accepted_count  = 0;
    end else begin
      if (vrec_valid & vrec_ready) begin
        check_record("vertical", vertical_seen, vrec, expected_v[vertical_seen]);
        vertical_seen++;
      end
      // Unit rows are even in number, so each stream has half the records
      if (hrec_even_valid & hrec_even_ready) begin
        check_record("even horizontal", 2 * even_seen, hrec_even, expected_he[even_seen]);
        even_seen++;
        horizontal_seen++;
      end
      if (hrec_odd_valid & hrec_odd_ready) begin
        check_record("odd horizontal", 2 * odd_seen + 1, hrec_odd, expected_ho[odd_seen]);
        odd_seen++;
        horizontal_seen++;
      end
      if (ctx_valid & ctx_ready) begin
        check_context(context_count, ctx);
        context_count++;
      end
      if (mismatch_valid) begin
        mismatch_count++;
        $display("position mismatch: expected (%0d, %0d), received (%0d, %0d)",
                 mismatch_expected_x, mismatch_expected_y, mismatch_received_x, mismatch_received_y);
      end
      if (ctu_accepted) begin
        accepted_count++;
      end
    end
  end

  // Finish when both streams are complete and the unit has gone quiet
  initial begin
    idle = 0;
    @(posedge rst_n);
    while (idle < IDLE_LIMIT) begin
      @(posedge clk);
      if ((vertical_seen >= record_count) & (horizontal_seen >= record_count)) begin
        repeat (200) @(posedge clk);
        break;
      end
      idle++;
      if (vrec_valid | hrec_even_valid | hrec_odd_valid | (par_in_valid & par_in_ready)) begin
        idle = 0;
      end
    end

    if (vertical_seen != record_count) begin
      failed = failed + 1;
      $display("vertical stream: %0d records, expected %0d", vertical_seen, record_count);
    end
    if (even_seen != record_count / 2 || odd_seen != record_count / 2) begin
      failed = failed + 1;
      $display("horizontal streams: %0d even and %0d odd records, expected %0d each",
               even_seen, odd_seen, record_count / 2);
    end
    if ((context_count != ctu_count) | (accepted_count != ctu_count) | (context_errors != 0)) begin
      failed = failed + 1;
      $display("contexts %0d with %0d wrong, headers accepted %0d, expected %0d",
               context_count, context_errors, accepted_count, ctu_count);
    end
    if (mismatch_count != expected_mismatches) begin
      failed = failed + 1;
      $display("position mismatches %0d, expected %0d", mismatch_count, expected_mismatches);
    end

    $display("beats %0d in %0d cycles (%0d cycles per full CTU), %0d cycles blocked, %0d position mismatches",
             beat_count, last_beat_cycle - first_beat_cycle + 1,
             ((last_beat_cycle - first_beat_cycle + 1) * 545) / beat_count, blocked_cycles, mismatch_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
