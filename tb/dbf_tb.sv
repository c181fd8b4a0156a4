// ============================================================================
// dbf_tb.sv
// Self-checking top-level testbench of dbf
// ============================================================================

`timescale 1ns / 1ps

module dbf_tb;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int MAX_BEATS          = 150000;
  localparam int MAX_CASES          = 8;
  localparam int TABLE_REGISTERS    = 57;
  localparam int MISMATCH_LIMIT     = 8;
  localparam int PROGRESS_LIMIT     = 6000;
  localparam int DRAIN_CYCLES       = 32;
  localparam int SETTLE_CYCLES      = 100;
  localparam int LONG_STALL_CYCLES  = 4000;
  localparam int LONG_STALL_CHECKED = 1000;
  localparam int GAP_PERCENT        = 25;
  localparam int STALL_PERCENT      = 3;
  localparam int DEFAULT_CYCLES     = 400000;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONFIG       = 8'h01;
  localparam logic [7:0] ADDR_PIC_SIZE     = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_MISMATCH_POS = 8'h04;
  localparam logic [7:0] ADDR_BANK_LATENCY = 8'h05;
  localparam logic [7:0] ADDR_CTU_COUNT    = 8'h06;
  localparam logic [7:0] ADDR_PIC_COUNT    = 8'h07;

  localparam logic [31:0] ID_VALUE       = 32'h4442_4601;
  localparam logic [31:0] PIC_SIZE_RESET = {3'd0, 13'd4320, 3'd0, 13'd7680};
  localparam logic [31:0] ALL_BITS       = 32'hFFFF_FFFF;
  localparam logic [31:0] PIC_SIZE_MASK  = 32'h1FFF_1FFF;
  localparam logic [31:0] TABLE_MASK     = 32'h7F7F_7F7F;
  localparam logic [31:0] POSITION_MASK  = 32'h7F7F_7F7F;

  // Unmapped addresses
  localparam int UNMAPPED_TOTAL = 10;
  localparam logic [7:0] UNMAPPED [UNMAPPED_TOTAL] = '{
    8'h08, 8'h10, 8'h3F, 8'h53, 8'h5F, 8'h73, 8'h7F, 8'h93, 8'hC0, 8'hFF
  };

  // Session options
  localparam int TRIGGER_NONE      = 0;
  localparam int TRIGGER_CYCLES    = 1;
  localparam int TRIGGER_OUTPUT    = 2;

  localparam int REGISTERS_NONE    = 0;
  localparam int REGISTERS_MEET    = 1;
  localparam int REGISTERS_POLL    = 2;
  localparam int REGISTERS_FIRST   = 3;
  localparam int REGISTERS_RANDOM  = 4;
  localparam int REGISTERS_PROBE   = 5;
  localparam int REGISTERS_GROUPS  = 6;

  // Picture at the reset values
  localparam string REFERENCE_CASE = "workload_444";
  localparam int    REFERENCE_CTUS = 4;

  // Widest picture, two CTU rows
  localparam int WIDE_WIDTH  = 7680;
  localparam int WIDE_HEIGHT = 72;

  // Latency probes on single-CTU pictures without edges
  localparam int PROBE_SIZE     = 16;
  localparam int PROBE_PICTURES = 8;
  localparam int PROBE_DELAYS   = 17;

  // Group probes on the same pictures
  localparam int GROUP_PICTURES       = 2;
  localparam int GROUP_BEATS          = 4;
  localparam int GROUP_SETTLE_CYCLES  = 1000;
  localparam int GROUP_QUIET_CYCLES   = 32;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pix_in_valid;
  logic [119:0] pix_in_data;
  logic         pix_in_ready;
  logic         par_in_valid;
  logic [63:0]  par_in_data;
  logic         par_in_ready;
  logic         pix_out_valid;
  logic [119:0] pix_out_data;
  logic         pix_out_ready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dbf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_ready  (pix_in_ready),
    .par_in_valid  (par_in_valid),
    .par_in_data   (par_in_data),
    .par_in_ready  (par_in_ready),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_ready (pix_out_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  // Settings
  string       test_name;
  string       case_list [MAX_CASES];
  int          case_total;
  int unsigned seed;
  int unsigned random_state;
  real         period_ns;
  int          cycle_limit;
  string       case_dir;
  bit          row_cycles_enabled;

  // Cycle count and monitors
  bit          failed               = 1'b0;
  int          cycle                = 0;
  bit          monitors_enabled     = 1'b0;
  bit          output_idle_check    = 1'b0;
  int          reset_cycles_checked = 0;

  // Session settings
  bit          gaps_enabled;
  bit          stalls_enabled;
  bit          long_stall_enabled;
  bit          trickle_enabled;
  bit          trickle_grant;
  bit          ctu_order_enabled;
  bit          expect_reset;
  int          register_mode;
  int          reset_trigger;
  int          reset_delay;
  int          reset_output_threshold;
  int          reset_low_edges;
  int          reset_gap_edges;
  int          measure_begin_beat;
  int          measure_end_beat;

  // Session progress
  bit          session_active;
  bit          session_abort;
  bit          session_finished;
  bit          session_reset_applied;
  bit          reset_in_progress;
  bit          pixels_done;
  bit          parameters_done;
  int          pixel_beats_accepted;
  int          parameter_beats_accepted;
  int          output_beats_received;
  int          output_mismatches;
  int          last_progress_cycle;
  int          session_start_cycle;
  int          measure_begin_cycle;
  int          measure_end_cycle;
  int          input_row_next;
  int          output_row_next;
  int          long_stall_input;
  int          probe_delay;
  int          probes_with_reads;
  int          group_probes;
  int          group_probes_with_reads;

  // Host position in CTU order
  int          host_ctu_x;
  int          host_ctu_y;
  string       host_stream;
  int          host_stream_beats;

  // Totals since the last reset
  int          ctus_since_reset;
  int          pictures_since_reset;
  bit          mismatch_pending;
  logic [31:0] mismatch_pending_value;

  // Next picture's configuration
  int          next_format;
  int          next_width;
  int          next_height;

  // ==========================================================================
  // Failure
  // ==========================================================================

  // The time step runs on after $finish, so only the first failure prints
  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: cycle %0d, test %s: %s", cycle, test_name, reason);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clock, cycle count and watchdogs
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: no result after %0d cycles", cycle));
    end
    if (session_active && cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      if (ctu_order_enabled) begin
        fail($sformatf("hang: no transfer on any stream for %0d cycles, host at %s (%0d of %0d %s)",
                       PROGRESS_LIMIT, host_position(), output_beats_received, case_output_beats,
                       "output beats"));
      end
      else begin
        fail($sformatf("no transfer on any stream for %0d cycles (%0d of %0d output beats)",
                       PROGRESS_LIMIT, output_beats_received, case_output_beats));
      end
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  // Synchronizer model plus one stage
  logic reset_stage1 = 1'b1;
  logic reset_stage2 = 1'b1;
  logic reset_stage3 = 1'b1;

  always @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
    reset_stage3 <= reset_stage2;
  end

  // Registered outputs keep their old values in the first cycle of the
  // synchronized reset, so the check starts in the second cycle.
  always @(posedge clk) begin
    if (!reset_stage2 && !reset_stage3) begin
      reset_cycles_checked <= reset_cycles_checked + 1;
      if (pix_in_ready) begin
        fail("pix_in_ready high while the synchronized reset is asserted");
      end
      if (par_in_ready) begin
        fail("par_in_ready high while the synchronized reset is asserted");
      end
      if (pix_out_valid) begin
        fail("pix_out_valid high while the synchronized reset is asserted");
      end
      if (reg_ack) begin
        fail("reg_ack high while the synchronized reset is asserted");
      end
    end
  end

  // ==========================================================================
  // Port protocol monitors
  // ==========================================================================

  // Output beat held under back-pressure
  logic         output_held          = 1'b0;
  logic [119:0] output_held_data     = '0;
  logic         previous_edge_normal = 1'b0;

  always @(posedge clk) begin
    if (monitors_enabled && output_held && previous_edge_normal) begin
      if (!pix_out_valid) begin
        fail("pix_out_valid fell before the beat was taken");
      end
      else if (pix_out_data !== output_held_data) begin
        fail($sformatf("pix_out_data changed before the beat was taken: %h became %h",
                       output_held_data, pix_out_data));
      end
    end
    output_held          <= pix_out_valid && !pix_out_ready;
    output_held_data     <= pix_out_data;
    previous_edge_normal <= reset_stage2;
  end

  // One-cycle acknowledge per request
  logic ack_previous = 1'b0;

  always @(posedge clk) begin
    if (monitors_enabled && reg_ack) begin
      if (!reg_req) begin
        fail("reg_ack without a register request");
      end
      if (ack_previous) begin
        fail("reg_ack high for more than one cycle");
      end
    end
    ack_previous <= reg_ack;
  end

  // No output between pictures
  always @(posedge clk) begin
    if (monitors_enabled && output_idle_check && reset_stage2 && pix_out_valid) begin
      fail("pix_out_valid high with no picture in progress");
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  // Words that $readmemh leaves unread keep all ones in their upper bits,
  // which gives the line counts.
  logic [127:0] pixel_input     [0:MAX_BEATS];
  logic [67:0]  parameter_input [0:MAX_BEATS];
  logic [127:0] pixel_output    [0:MAX_BEATS];
  logic [35:0]  config_words    [0:8];
  logic [35:0]  table_words     [0:TABLE_REGISTERS];

  string        case_name;
  int           case_format;
  int           case_width;
  int           case_height;
  int           case_pixel_beats;
  int           case_parameter_beats;
  int           case_output_beats;
  int           case_pictures;
  int           case_ctus;
  bit           case_mismatch;
  logic [31:0]  case_mismatch_value;
  logic [31:0]  case_tables [TABLE_REGISTERS];

  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(descriptor);
  endtask

  task automatic load_config(input string name);
    string path;
    int    lines;

    path = {case_dir, name, "/config.hex"};
    require_file(path);
    if (failed) begin
      return;
    end
    for (int i = 0; i <= 8; i++) begin
      config_words[i] = '1;
    end
    $readmemh(path, config_words);
    lines = 0;
    while (lines <= 8 && config_words[lines][35:32] == 4'h0) begin
      lines++;
    end
    if (lines != 8) begin
      fail($sformatf("%s holds %0d lines, not 8", path, lines));
    end

    case_name            = name;
    case_format          = int'(config_words[0][31:0]);
    case_width           = int'(config_words[1][31:0]);
    case_height          = int'(config_words[2][31:0]);
    case_pixel_beats     = int'(config_words[3][31:0]);
    case_parameter_beats = int'(config_words[4][31:0]);
    case_output_beats    = int'(config_words[5][31:0]);
    case_pictures        = int'(config_words[6][31:0]);

    if (case_format < 0 || case_format > 1 || config_words[7][31:0] != 0) begin
      fail($sformatf("%s: format %0d or last word %0h not valid", path, case_format,
                     config_words[7][31:0]));
    end
    if (case_width < 16 || case_width > 7680 || case_width % 8 != 0
        || case_height < 16 || case_height > 4320 || case_height % 8 != 0) begin
      fail($sformatf("%s: picture %0dx%0d outside the interface limits", path, case_width,
                     case_height));
    end
    if (case_pictures < 1) begin
      fail($sformatf("%s: no picture", path));
    end
    if (case_pixel_beats > MAX_BEATS || case_parameter_beats > MAX_BEATS
        || case_output_beats > MAX_BEATS) begin
      fail($sformatf("%s: more than %0d beats in one stream", path, MAX_BEATS));
    end
  endtask

  task automatic load_data();
    string directory;
    int    lines;

    directory = {case_dir, case_name, "/"};
    require_file({directory, "tables.hex"});
    require_file({directory, "pix_in.hex"});
    require_file({directory, "par_in.hex"});
    require_file({directory, "pix_out.hex"});
    if (failed) begin
      return;
    end

    for (int i = 0; i <= TABLE_REGISTERS; i++) begin
      table_words[i] = '1;
    end
    for (int i = 0; i <= MAX_BEATS; i++) begin
      pixel_input[i]     = '1;
      parameter_input[i] = '1;
      pixel_output[i]    = '1;
    end
    $readmemh({directory, "tables.hex"},  table_words);
    $readmemh({directory, "pix_in.hex"},  pixel_input);
    $readmemh({directory, "par_in.hex"},  parameter_input);
    $readmemh({directory, "pix_out.hex"}, pixel_output);

    // Line counts
    lines = 0;
    while (lines <= TABLE_REGISTERS && table_words[lines][35:32] == 4'h0) begin
      case_tables[lines % TABLE_REGISTERS] = table_words[lines][31:0];
      lines++;
    end
    if (lines != TABLE_REGISTERS) begin
      fail($sformatf("%s: tables.hex holds %0d lines, not %0d", case_name, lines,
                     TABLE_REGISTERS));
    end
    lines = 0;
    while (lines <= MAX_BEATS && pixel_input[lines][127:120] == 8'h00) begin
      lines++;
    end
    if (lines != case_pixel_beats) begin
      fail($sformatf("%s: pix_in.hex holds %0d beats, config.hex gives %0d", case_name, lines,
                     case_pixel_beats));
    end
    lines = 0;
    while (lines <= MAX_BEATS && parameter_input[lines][67:64] == 4'h0) begin
      lines++;
    end
    if (lines != case_parameter_beats) begin
      fail($sformatf("%s: par_in.hex holds %0d beats, config.hex gives %0d", case_name, lines,
                     case_parameter_beats));
    end
    lines = 0;
    while (lines <= MAX_BEATS && pixel_output[lines][127:120] == 8'h00) begin
      lines++;
    end
    if (lines != case_output_beats) begin
      fail($sformatf("%s: pix_out.hex holds %0d beats, config.hex gives %0d", case_name, lines,
                     case_output_beats));
    end
  endtask

  // ==========================================================================
  // Picture geometry
  // ==========================================================================

  function automatic int ctu_columns();
    return (case_width + 63) / 64;
  endfunction

  function automatic int ctu_rows();
    return (case_height + 63) / 64;
  endfunction

  function automatic int ctu_width(input int cx);
    return (case_width - 64 * cx < 64) ? case_width - 64 * cx : 64;
  endfunction

  function automatic int ctu_height(input int cy);
    return (case_height - 64 * cy < 64) ? case_height - 64 * cy : 64;
  endfunction

  function automatic int ctu_pixel_beats(input int cx, input int cy);
    return ctu_width(cx) / 4 * ctu_height(cy);
  endfunction

  function automatic int ctu_parameter_beats(input int cx, input int cy);
    int above;
    above = (cy > 0) ? 2 * (ctu_width(cx) / 4) : 0;
    return 1 + above + 2 * (ctu_width(cx) / 4) * (ctu_height(cy) / 4);
  endfunction

  // Output window bounds
  function automatic int window_first_column(input int cx);
    return (cx == 0) ? 0 : 64 * cx - 8;
  endfunction

  function automatic int window_last_column(input int cx);
    return (cx == ctu_columns() - 1) ? case_width - 1 : 64 * cx + 55;
  endfunction

  function automatic int window_first_row(input int cy);
    return (cy == 0) ? -2 : 64 * cy - 4;
  endfunction

  function automatic int window_last_row(input int cy);
    return (cy == ctu_rows() - 1) ? case_height - 1 : 64 * cy + 59;
  endfunction

  function automatic int window_beats(input int cx, input int cy);
    int columns;
    int rows;
    columns = (window_last_column(cx) - window_first_column(cx) + 1) / 4;
    rows    = window_last_row(cy) - window_first_row(cy) + 1;
    return columns * rows;
  endfunction

  // First beat of each CTU row and window row in the first picture
  function automatic int input_row_start(input int cy);
    return case_width / 4 * 64 * cy;
  endfunction

  function automatic int output_row_start(input int cy);
    int beats;
    beats = 0;
    for (int row = 0; row < cy; row++) begin
      for (int cx = 0; cx < ctu_columns(); cx++) begin
        beats += window_beats(cx, row);
      end
    end
    return beats;
  endfunction

  // Output beat position
  function automatic string describe_output_beat(input int index);
    int per_picture;
    int picture;
    int rest;
    int beats;
    int band_first;
    int band_last;
    int band_beats;
    int columns;
    int row;
    int column;

    per_picture = case_width / 4 * (case_height + 2);
    picture     = index / per_picture;
    rest        = index % per_picture;
    for (int cy = 0; cy < ctu_rows(); cy++) begin
      for (int cx = 0; cx < ctu_columns(); cx++) begin
        beats = window_beats(cx, cy);
        if (rest < beats) begin
          columns    = (window_last_column(cx) - window_first_column(cx) + 1) / 4;
          band_first = window_first_row(cy);
          while (band_first <= window_last_row(cy)) begin
            band_last = (band_first + 8) / 4 * 4 - 8 + 3;
            if (band_last > window_last_row(cy)) begin
              band_last = window_last_row(cy);
            end
            band_beats = columns * (band_last - band_first + 1);
            if (rest < band_beats) begin
              column = window_first_column(cx) + 4 * (rest / (band_last - band_first + 1));
              row    = band_first + rest % (band_last - band_first + 1);
              return $sformatf("picture %0d, CTU (%0d,%0d), beat row %0d, column %0d",
                               picture, cx, cy, row, column);
            end
            rest       -= band_beats;
            band_first  = band_last + 1;
          end
        end
        rest -= beats;
      end
    end
    return "beyond the picture";
  endfunction

  // Stream lengths and header positions
  task automatic check_case_data();
    int index;
    int pixel_beats;
    int output_beats;
    int window_total;
    logic [63:0] header;

    pixel_beats   = case_width / 4 * case_height;
    output_beats  = case_width / 4 * (case_height + 2);
    window_total  = 0;
    for (int cy = 0; cy < ctu_rows(); cy++) begin
      for (int cx = 0; cx < ctu_columns(); cx++) begin
        window_total += window_beats(cx, cy);
      end
    end
    if (window_total != output_beats) begin
      fail($sformatf("%s: windows give %0d beats, not %0d", case_name, window_total,
                     output_beats));
    end
    if (case_pixel_beats != pixel_beats * case_pictures) begin
      fail($sformatf("%s: %0d pixel beats, the picture size gives %0d", case_name,
                     case_pixel_beats, pixel_beats * case_pictures));
    end
    if (case_output_beats != output_beats * case_pictures) begin
      fail($sformatf("%s: %0d output beats, the picture size gives %0d", case_name,
                     case_output_beats, output_beats * case_pictures));
    end

    index         = 0;
    case_ctus     = 0;
    case_mismatch = 1'b0;
    for (int picture = 0; picture < case_pictures; picture++) begin
      for (int cy = 0; cy < ctu_rows(); cy++) begin
        for (int cx = 0; cx < ctu_columns(); cx++) begin
          if (index >= case_parameter_beats) begin
            fail($sformatf("%s: parameter stream ends before CTU (%0d,%0d)", case_name, cx, cy));
            return;
          end
          header = parameter_input[index][63:0];
          if (header[63:47] != 0) begin
            fail($sformatf("%s: reserved header bits set at parameter beat %0d", case_name,
                           index));
          end
          if (!case_mismatch && (int'(header[6:0]) != cx || int'(header[13:7]) != cy)) begin
            case_mismatch       = 1'b1;
            case_mismatch_value = {1'b0, header[13:7], 1'b0, header[6:0],
                                   1'b0, 7'(cy), 1'b0, 7'(cx)};
          end
          index     += ctu_parameter_beats(cx, cy);
          case_ctus += 1;
        end
      end
    end
    if (index != case_parameter_beats) begin
      fail($sformatf("%s: %0d parameter beats, the picture size gives %0d", case_name,
                     case_parameter_beats, index));
    end
  endtask

  task automatic prepare_case(input string name);
    load_config(name);
    if (!failed) begin
      load_data();
    end
    if (!failed) begin
      check_case_data();
    end
  endtask

  // ==========================================================================
  // Generated picture without edges
  // ==========================================================================

  // Every sample differs from those of the same row 3,072 columns away, so
  // that a line-buffer word read from the wrong group shows at the output.
  function automatic logic [9:0] flat_sample(input int column, input int row,
                                             input int component);
    return 10'((7 * column + 13 * row + 341 * component + 97 * (column / 64)) % 1024);
  endfunction

  function automatic logic [119:0] flat_beat(input int luma_row, input int chroma_row,
                                             input int group);
    logic [119:0] beat;
    int           column;
    beat = '0;
    for (int k = 0; k < 4; k++) begin
      column = 4 * group + k;
      if (luma_row >= 0 && luma_row < case_height) begin
        beat[30 * k +: 10] = flat_sample(column, luma_row, 0);
      end
      if (chroma_row >= 0 && chroma_row < case_height) begin
        beat[30 * k + 10 +: 10] = flat_sample(column, chroma_row, 1);
        beat[30 * k + 20 +: 10] = flat_sample(column, chroma_row, 2);
      end
    end
    return beat;
  endfunction

  // A 4:4:4 picture whose unit records mark no edge, so the output is the
  // input in window order. It is built in the case arrays.
  task automatic prepare_flat_case(input int width, input int height);
    int pixel_index;
    int parameter_index;
    int output_index;
    int band;
    int band_last;

    case_name            = $sformatf("flat_%0dx%0d", width, height);
    case_format          = 0;
    case_width           = width;
    case_height          = height;
    case_pictures        = 1;
    case_mismatch        = 1'b0;
    case_ctus            = ctu_columns() * ctu_rows();
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      case_tables[i] = table_identity(i);
    end

    pixel_index     = 0;
    parameter_index = 0;
    output_index    = 0;
    for (int cy = 0; cy < ctu_rows(); cy++) begin
      for (int cx = 0; cx < ctu_columns(); cx++) begin

        // Header and zero records
        parameter_input[parameter_index] = {4'h0, 47'd0, 3'b110, 7'(cy), 7'(cx)};
        parameter_index++;
        for (int i = 1; i < ctu_parameter_beats(cx, cy); i++) begin
          parameter_input[parameter_index] = '0;
          parameter_index++;
        end

        // Input beats
        for (int row = 0; row < ctu_height(cy); row += 4) begin
          for (int group = 0; group < ctu_width(cx) / 4; group++) begin
            for (int r = 0; r < 4; r++) begin
              pixel_input[pixel_index] = {8'h00, flat_beat(64 * cy + row + r, 64 * cy + row + r,
                                                           16 * cx + group)};
              pixel_index++;
            end
          end
        end

        // Output window
        band = window_first_row(cy);
        while (band <= window_last_row(cy)) begin
          band_last = (band + 8) / 4 * 4 - 8 + 3;
          if (band_last > window_last_row(cy)) begin
            band_last = window_last_row(cy);
          end
          for (int group = window_first_column(cx) / 4; group <= window_last_column(cx) / 4;
               group++) begin
            for (int row = band; row <= band_last; row++) begin
              pixel_output[output_index] = {8'h00, flat_beat(row, row + 2, group)};
              output_index++;
            end
          end
          band = band_last + 1;
        end
      end
    end

    case_pixel_beats     = pixel_index;
    case_parameter_beats = parameter_index;
    case_output_beats    = output_index;
    if (pixel_index > MAX_BEATS || parameter_index > MAX_BEATS || output_index > MAX_BEATS) begin
      fail($sformatf("%s: more than %0d beats in one stream", case_name, MAX_BEATS));
    end
    check_case_data();
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  function automatic logic [7:0] table_address(input int index);
    logic [7:0] base;
    base = (index < 19) ? 8'h40 : (index < 38) ? 8'h60 : 8'h80;
    return base + 8'(index % 19);
  endfunction

  // Identity table, qPi -12 to 63
  function automatic logic [31:0] table_identity(input int index);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8 * b +: 8] = {1'b0, 7'(4 * (index % 19) + b - 12)};
    end
    return value;
  endfunction

  function automatic logic [31:0] picture_size_value(input int width, input int height);
    return {3'd0, 13'(height), 3'd0, 13'(width)};
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit completed);
    int waited;

    completed = 1'b0;
    read_data = '0;
    waited    = 0;
    if (session_abort) begin
      return;
    end
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    while (!completed) begin
      @(posedge clk);
      if (session_abort) begin
        return;
      end
      waited++;
      if (reg_ack) begin
        read_data = reg_rdata;
        completed = 1'b1;
      end
      else if (waited >= 5 && !reset_in_progress) begin
        fail($sformatf("no reg_ack within four cycles for address %02h", address));
      end
    end

    // Request low after acknowledge
    @(negedge clk);
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          completed;
    register_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               output bit completed);
    register_access(1'b0, address, '0, data, completed);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit          completed;
    read_register(address, data, completed);
    if (completed && (data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what,
                     address, data, expected, mask));
    end
  endtask

  task automatic check_register_range(input logic [7:0] address, input logic [31:0] mask,
                                      input int low, input int high, input string what);
    logic [31:0] data;
    bit          completed;
    read_register(address, data, completed);
    if (completed && (int'(data & mask) < low || int'(data & mask) > high)) begin
      fail($sformatf("%s: register %02h reads %0d, expected %0d to %0d", what, address,
                     data & mask, low, high));
    end
  endtask

  task automatic check_reset_values(input bit with_tables);
    check_register(ADDR_ID,           ID_VALUE,       ALL_BITS,      "ID after reset");
    check_register(ADDR_CONFIG,       32'd0,          32'h1,         "CONFIG after reset");
    check_register(ADDR_PIC_SIZE,     PIC_SIZE_RESET, PIC_SIZE_MASK, "PIC_SIZE after reset");
    check_register(ADDR_STATUS,       32'd0,          32'h3,         "STATUS after reset");
    check_register(ADDR_BANK_LATENCY, 32'd0,          32'hF,         "BANK_LATENCY after reset");
    check_register(ADDR_CTU_COUNT,    32'd0,          ALL_BITS,      "CTU_COUNT after reset");
    check_register(ADDR_PIC_COUNT,    32'd0,          ALL_BITS,      "PIC_COUNT after reset");
    if (with_tables) begin
      for (int i = 0; i < TABLE_REGISTERS; i++) begin
        check_register(table_address(i), table_identity(i), TABLE_MASK,
                       "chroma QP table after reset");
      end
    end
  endtask

  task automatic program_case(input bit with_picture_registers);
    if (with_picture_registers) begin
      write_register(ADDR_CONFIG,   32'(case_format));
      write_register(ADDR_PIC_SIZE, picture_size_value(case_width, case_height));
    end
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      write_register(table_address(i), case_tables[i]);
    end
    check_register(ADDR_CONFIG,   32'(case_format), 32'h1, "CONFIG readback");
    check_register(ADDR_PIC_SIZE, picture_size_value(case_width, case_height), PIC_SIZE_MASK,
                   "PIC_SIZE readback");
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      check_register(table_address(i), case_tables[i], TABLE_MASK, "chroma QP table readback");
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // The block ignores the chroma of pixels 1 and 3 in 4:2:2, so it carries
  // noise.
  function automatic logic [119:0] pixel_beat(input int index);
    logic [119:0] beat;
    beat = pixel_input[index][119:0];
    if (case_format == 1) begin
      beat[40 +: 20]  = 20'(random_word());
      beat[100 +: 20] = 20'(random_word());
    end
    return beat;
  endfunction

  function automatic int draw_gap();
    if (gaps_enabled && random_range(0, 99) < GAP_PERCENT) begin
      return random_range(1, 6);
    end
    return 0;
  endfunction

  // Nonblocking assignments in initial-block threads run as blocking ones
  // in Verilator, so the threads drive inputs on the falling edge.
  task automatic stream_pixels(input int first, input int count);
    int next;
    int last;
    int gap;
    bit transfer;

    next = first;
    last = first + count;
    gap  = draw_gap();
    @(negedge clk);
    pix_in_valid = 1'b0;
    while (next < last) begin
      if (!pix_in_valid) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          pix_in_valid = 1'b1;
          pix_in_data  = pixel_beat(next);
        end
      end
      @(posedge clk);
      if (session_abort) begin
        return;
      end
      transfer = pix_in_valid && pix_in_ready;
      if (transfer) begin
        if (next == measure_begin_beat) begin
          measure_begin_cycle = cycle;
        end
        if (next == measure_end_beat) begin
          measure_end_cycle = cycle;
        end
        if (row_cycles_enabled && input_row_next < ctu_rows()
            && next == input_row_start(input_row_next)) begin
          $display("ROW input %0d %0d", input_row_next, cycle);
          input_row_next++;
        end
        next++;
        pixel_beats_accepted++;
        host_stream_beats++;
        last_progress_cycle = cycle;
        gap = draw_gap();
      end
      @(negedge clk);
      if (transfer) begin
        pix_in_valid = 1'b0;
      end
    end
  endtask

  task automatic stream_parameters(input int first, input int count);
    int next;
    int last;
    int gap;
    bit transfer;

    next = first;
    last = first + count;
    gap  = draw_gap();
    @(negedge clk);
    par_in_valid = 1'b0;
    while (next < last) begin
      if (!par_in_valid) begin
        if (gap > 0) begin
          gap--;
        end
        else begin
          par_in_valid = 1'b1;
          par_in_data  = parameter_input[next][63:0];
        end
      end
      @(posedge clk);
      if (session_abort) begin
        return;
      end
      transfer = par_in_valid && par_in_ready;
      if (transfer) begin
        next++;
        parameter_beats_accepted++;
        host_stream_beats++;
        last_progress_cycle = cycle;
        gap = draw_gap();
      end
      @(negedge clk);
      if (transfer) begin
        par_in_valid = 1'b0;
      end
    end
  endtask

  task automatic send_pixels(input int first, input int count);
    stream_pixels(first, count);
    if (!session_abort) begin
      pixels_done = 1'b1;
    end
  endtask

  task automatic send_parameters(input int first, input int count);
    stream_parameters(first, count);
    if (!session_abort) begin
      parameters_done = 1'b1;
    end
  endtask

  function automatic string host_position();
    int beats;
    beats = (host_stream == "parameter") ? ctu_parameter_beats(host_ctu_x, host_ctu_y)
                                         : ctu_pixel_beats(host_ctu_x, host_ctu_y);
    return $sformatf("CTU (%0d,%0d) with %0d of its %0d %s beats taken, %s %b, %s %b",
                     host_ctu_x, host_ctu_y, host_stream_beats, beats, host_stream,
                     "par_in_ready", par_in_ready, "pix_in_ready", pix_in_ready);
  endfunction

  // A decoder has a CTU's coding parameters before its reconstructed
  // samples, so this host sends each CTU's whole parameter stream and only
  // then its sample beats.
  task automatic send_in_ctu_order(input int pixel_first, input int pixel_count,
                                   input int parameter_first, input int parameter_count);
    int pixel_next;
    int parameter_next;

    pixel_next     = pixel_first;
    parameter_next = parameter_first;
    for (int picture = 0; picture < case_pictures; picture++) begin
      for (int cy = 0; cy < ctu_rows(); cy++) begin
        for (int cx = 0; cx < ctu_columns(); cx++) begin
          host_ctu_x        = cx;
          host_ctu_y        = cy;
          host_stream       = "parameter";
          host_stream_beats = 0;
          stream_parameters(parameter_next, ctu_parameter_beats(cx, cy));
          if (session_abort) begin
            return;
          end
          parameter_next += ctu_parameter_beats(cx, cy);

          host_stream       = "sample";
          host_stream_beats = 0;
          stream_pixels(pixel_next, ctu_pixel_beats(cx, cy));
          if (session_abort) begin
            return;
          end
          pixel_next += ctu_pixel_beats(cx, cy);
        end
      end
    end
    if (pixel_next != pixel_first + pixel_count
        || parameter_next != parameter_first + parameter_count) begin
      fail($sformatf("CTU order sent %0d sample and %0d parameter beats of %0d and %0d",
                     pixel_next - pixel_first, parameter_next - parameter_first, pixel_count,
                     parameter_count));
    end
    pixels_done     = 1'b1;
    parameters_done = 1'b1;
  endtask

  task automatic send_input(input int pixel_first, input int pixel_count,
                            input int parameter_first, input int parameter_count);
    if (ctu_order_enabled) begin
      send_in_ctu_order(pixel_first, pixel_count, parameter_first, parameter_count);
    end
    else begin
      fork
        send_pixels(pixel_first, pixel_count);
        send_parameters(parameter_first, parameter_count);
      join
    end
  endtask

  task automatic check_output_beat(input int index, input logic [119:0] data);
    logic [119:0] expected;
    expected = pixel_output[index][119:0];
    if (data !== expected) begin
      output_mismatches++;
      $display("mismatch: case %s, output beat %0d (%s): expected %h, received %h", case_name,
               index, describe_output_beat(index), expected, data);
      if (output_mismatches >= MISMATCH_LIMIT) begin
        fail($sformatf("%0d output mismatches in case %s", output_mismatches, case_name));
      end
    end
  endtask

  task automatic receive_output(input int first, input int count);
    int next;
    int last;
    int drain;
    int stall;
    int long_stall_left;
    bit long_stall_pending;

    next               = first;
    last               = first + count;
    drain              = 0;
    stall              = 0;
    long_stall_left    = 0;
    long_stall_pending = long_stall_enabled;
    @(negedge clk);
    pix_out_ready = !trickle_enabled;
    forever begin
      @(posedge clk);
      if (session_abort) begin
        return;
      end
      if (pix_out_valid && pix_out_ready) begin
        last_progress_cycle = cycle;
        if (next >= last) begin
          fail($sformatf("output beat %0d beyond the %0d expected in case %s", next, last,
                         case_name));
        end
        check_output_beat(next, pix_out_data);
        if (row_cycles_enabled && output_row_next < ctu_rows()
            && next == output_row_start(output_row_next)) begin
          $display("ROW output %0d %0d", output_row_next, cycle);
          output_row_next++;
        end
        next++;
        output_beats_received++;
        trickle_grant = 1'b0;
      end

      // The working store is full long before the end of a long stall.
      if (long_stall_left > 0) begin
        long_stall_left--;
        if (long_stall_left == LONG_STALL_CHECKED) begin
          long_stall_input = pixel_beats_accepted;
        end
        if (long_stall_left == 0 && pixel_beats_accepted != long_stall_input) begin
          fail($sformatf("%0d pixel beats taken in the last %0d cycles of an output stall",
                         pixel_beats_accepted - long_stall_input, LONG_STALL_CHECKED));
        end
      end

      // Drain, then look for extra beats
      if (next == last && pixels_done && parameters_done && !expect_reset) begin
        if (drain == DRAIN_CYCLES) begin
          session_finished = 1'b1;
          return;
        end
        drain++;
      end

      @(negedge clk);
      if (long_stall_pending && next - first >= count / 3) begin
        long_stall_pending = 1'b0;
        long_stall_left    = LONG_STALL_CYCLES;
      end
      if (trickle_enabled) begin
        pix_out_ready = trickle_grant;
      end
      else if (long_stall_left > 0) begin
        pix_out_ready = 1'b0;
      end
      else if (stall > 0) begin
        stall--;
        pix_out_ready = 1'b0;
      end
      else if (stalls_enabled && next < last && random_range(0, 99) < STALL_PERCENT) begin
        stall         = random_range(0, 23);
        pix_out_ready = 1'b0;
      end
      else begin
        pix_out_ready = 1'b1;
      end
    end
  endtask

  task automatic wait_for_pixels(input int count);
    while (pixel_beats_accepted < count && !session_abort && !session_finished) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    for (int i = 0; i < count && !session_abort && !session_finished; i++) begin
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Register traffic during a picture
  // ==========================================================================

  task automatic registers_meet_traffic();
    logic [31:0] data;
    bit          completed;
    int          picture_beats;

    picture_beats = case_width / 4 * case_height;

    wait_for_pixels(picture_beats / 4);
    check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS during a picture");
    check_register_range(ADDR_CTU_COUNT, ALL_BITS, ctus_since_reset + 1,
                         ctus_since_reset + case_ctus, "CTU_COUNT during a picture");
    check_register_range(ADDR_PIC_COUNT, ALL_BITS, pictures_since_reset,
                         pictures_since_reset + case_pictures, "PIC_COUNT during a picture");
    check_register(ADDR_ID, ID_VALUE, ALL_BITS, "ID during a picture");
    for (int i = 0; i < UNMAPPED_TOTAL; i++) begin
      write_register(UNMAPPED[i], random_word());
      check_register(UNMAPPED[i], 32'd0, ALL_BITS, "unmapped address during a picture");
    end

    // Latency clear during reads
    write_register(ADDR_BANK_LATENCY, random_word());
    write_register(ADDR_STATUS, 32'h2);

    // Next picture's format and size
    write_register(ADDR_CONFIG,   32'(next_format));
    write_register(ADDR_PIC_SIZE, picture_size_value(next_width, next_height));
    check_register(ADDR_CONFIG,   32'(next_format), 32'h1, "CONFIG written during a picture");
    check_register(ADDR_PIC_SIZE, picture_size_value(next_width, next_height), PIC_SIZE_MASK,
                   "PIC_SIZE written during a picture");

    wait_for_pixels(picture_beats / 2);
    check_register(ADDR_BANK_LATENCY, 32'd4, 32'hF, "BANK_LATENCY after a clear in traffic");
    for (int i = 0; i < 8; i++) begin
      check_register(ADDR_ID, ID_VALUE, ALL_BITS, "ID, back-to-back reads");
    end
    check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS during a picture");
    read_register(ADDR_MISMATCH_POS, data, completed);
  endtask

  task automatic registers_poll();
    logic [31:0] data;
    bit          completed;
    int          picture_beats;

    picture_beats = case_width / 4 * case_height;
    wait_for_pixels(picture_beats / 3);
    check_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS during a picture");
    while (!session_finished && !session_abort) begin
      read_register(ADDR_CTU_COUNT, data, completed);
      if (completed
          && (int'(data) < ctus_since_reset || int'(data) > ctus_since_reset + case_ctus)) begin
        fail($sformatf("CTU_COUNT reads %0d during a case of %0d CTUs after %0d", data,
                       case_ctus, ctus_since_reset));
      end
      wait_cycles(random_range(0, 40));
    end
  endtask

  // Register reads after a reset
  task automatic registers_first_cycle();
    check_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, PIC_SIZE_MASK, "PIC_SIZE in the first cycle");
    check_register(ADDR_CONFIG,   32'd0,          32'h1,         "CONFIG after reset");
    check_register(ADDR_ID,       ID_VALUE,       ALL_BITS,      "ID after reset");
    wait_for_pixels(1024);
    check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS during a picture");
    check_register_range(ADDR_CTU_COUNT, ALL_BITS, 1, REFERENCE_CTUS, "CTU_COUNT after reset");
  endtask

  // Writes to CONFIG and PIC_SIZE act only at a later picture once the first
  // header has been taken, so random ones wait for that and cannot change the
  // checked output.
  task automatic registers_random();
    logic [31:0] data;
    bit          completed;
    int          choice;

    while (!session_finished && !session_abort) begin
      choice = random_range(0, 5);
      if (choice == 0 && case_pictures == 1 && parameter_beats_accepted > 2) begin
        write_register(ADDR_CONFIG, 32'(random_range(0, 1)));
      end
      else if (choice == 1 && case_pictures == 1 && parameter_beats_accepted > 2) begin
        write_register(ADDR_PIC_SIZE, picture_size_value(8 * random_range(2, 960),
                                                         8 * random_range(2, 540)));
      end
      else if (choice == 2) begin
        write_register(ADDR_BANK_LATENCY, random_word());
      end
      else if (choice == 3) begin
        write_register(ADDR_STATUS, 32'h2);
      end
      else begin
        read_register(8'(random_range(0, 7)), data, completed);
      end
      wait_cycles(random_range(0, 20));
    end
  endtask

  // The output takes one beat per probe, so the port 5 reads come in short
  // bursts, and the latency clear lands at a different offset from the beat
  // in each probe. Every read takes four cycles, so a probe reads 0 or 4.
  task automatic registers_probe();
    logic [31:0] data;
    bit          completed;

    while (!session_finished && !session_abort) begin
      if (output_beats_received < case_output_beats) begin
        trickle_grant = 1'b1;
        while (trickle_grant && !session_finished && !session_abort) begin
          @(posedge clk);
        end
      end
      wait_cycles(probe_delay);
      probe_delay = (probe_delay + 1) % PROBE_DELAYS;
      write_register(ADDR_BANK_LATENCY, random_word());
      read_register(ADDR_BANK_LATENCY, data, completed);
      if (completed && data[3:0] != 4'd0 && data[3:0] != 4'd4) begin
        fail($sformatf("BANK_LATENCY reads %0d after a clear, expected 0 or 4", data[3:0]));
      end
      if (completed && data[3:0] == 4'd4) begin
        probes_with_reads++;
      end
    end
  endtask

  // Each group probe clears BANK_LATENCY while the output is held and no
  // read is in flight, then takes four beats. Four beats in output order
  // empty at least one group buffer, which is read again while the window
  // has unread groups, so every probe of a picture reads 4 until the last
  // group has been read and 0 from then on.
  task automatic registers_group_probe();
    logic [31:0] data;
    bit          completed;
    bit          reads_ended;
    int          probe;
    string       values;

    reads_ended = 1'b0;
    probe       = 0;
    values      = "";
    while (!(pixels_done && parameters_done) && !session_finished && !session_abort) begin
      @(posedge clk);
    end
    wait_cycles(GROUP_SETTLE_CYCLES);

    while (output_beats_received < case_output_beats && !session_finished && !session_abort) begin
      write_register(ADDR_BANK_LATENCY, random_word());
      check_register(ADDR_BANK_LATENCY, 32'd0, 32'hF, "BANK_LATENCY cleared with the output held");
      for (int i = 0; i < GROUP_BEATS && output_beats_received < case_output_beats; i++) begin
        trickle_grant = 1'b1;
        while (trickle_grant && !session_finished && !session_abort) begin
          @(posedge clk);
        end
      end
      wait_cycles(GROUP_QUIET_CYCLES);
      read_register(ADDR_BANK_LATENCY, data, completed);
      if (!completed) begin
        return;
      end

      if (data[3:0] == 4'd4) begin
        if (reads_ended) begin
          fail($sformatf("BANK_LATENCY reads 4 at group probe %0d after one without a read (%s4)",
                         probe, values));
        end
        group_probes_with_reads++;
      end
      else if (data[3:0] == 4'd0) begin
        if (probe == 0) begin
          fail("BANK_LATENCY reads 0 at the first group probe, which empties a group buffer");
        end
        reads_ended = 1'b1;
      end
      else begin
        fail($sformatf("BANK_LATENCY reads %0d at group probe %0d, expected 0 or 4", data[3:0],
                       probe));
      end
      values = {values, $sformatf("%0d", data[3:0])};
      probe++;
      group_probes++;
    end
    $display("group probes of %s: %s", case_name, values);
  endtask

  task automatic drive_register_traffic();
    if (register_mode == REGISTERS_MEET) begin
      registers_meet_traffic();
    end
    else if (register_mode == REGISTERS_POLL) begin
      registers_poll();
    end
    else if (register_mode == REGISTERS_FIRST) begin
      registers_first_cycle();
    end
    else if (register_mode == REGISTERS_RANDOM) begin
      registers_random();
    end
    else if (register_mode == REGISTERS_PROBE) begin
      registers_probe();
    end
    else if (register_mode == REGISTERS_GROUPS) begin
      registers_group_probe();
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Streams hold their beats during the reset, so that any accept would show.
  task automatic apply_reset(input int low_edges, input int gap_edges);
    int checked_before;

    checked_before    = reset_cycles_checked;
    reset_in_progress = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    if (gap_edges > 0) begin
      @(negedge clk);
      rst_n = 1'b1;
      repeat (gap_edges) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (low_edges) @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    session_abort = 1'b1;

    // The synchronized reset ends at this edge, and every thread has stopped.
    @(posedge clk);
    pix_in_valid         = 1'b0;
    par_in_valid         = 1'b0;
    reg_req              = 1'b0;
    reg_we               = 1'b0;
    reset_in_progress    = 1'b0;
    ctus_since_reset     = 0;
    pictures_since_reset = 0;
    mismatch_pending     = 1'b0;
    if (reset_cycles_checked - checked_before < low_edges - 2) begin
      fail($sformatf("reset monitor checked %0d cycles of a %0d-cycle reset",
                     reset_cycles_checked - checked_before, low_edges));
    end
  endtask

  task automatic control_reset();
    int trigger_cycle;

    if (reset_trigger == TRIGGER_NONE) begin
      return;
    end
    if (reset_trigger == TRIGGER_OUTPUT) begin
      while (output_beats_received < reset_output_threshold) begin
        @(posedge clk);
        if (session_finished || session_abort) begin
          return;
        end
      end
    end
    trigger_cycle = cycle + reset_delay;
    while (cycle < trigger_cycle) begin
      @(posedge clk);
      if (session_finished || session_abort) begin
        return;
      end
    end
    $display("reset of %0d cycles, gap %0d, at cycle %0d after %0d pixel, %0d parameter, %0d %s",
             reset_low_edges, reset_gap_edges, cycle, pixel_beats_accepted,
             parameter_beats_accepted, output_beats_received, "output beats");
    apply_reset(reset_low_edges, reset_gap_edges);
    session_reset_applied = 1'b1;
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================

  task automatic clear_session_settings();
    gaps_enabled           = 1'b0;
    stalls_enabled         = 1'b0;
    long_stall_enabled     = 1'b0;
    trickle_enabled        = 1'b0;
    trickle_grant          = 1'b0;
    ctu_order_enabled      = 1'b0;
    expect_reset           = 1'b0;
    register_mode          = REGISTERS_NONE;
    reset_trigger          = TRIGGER_NONE;
    reset_delay            = 0;
    reset_output_threshold = 0;
    reset_low_edges        = 8;
    reset_gap_edges        = 0;
    measure_begin_beat     = -1;
    measure_end_beat       = -1;
  endtask

  task automatic run_session(input int pixel_first, input int pixel_count,
                             input int parameter_first, input int parameter_count,
                             input int output_first, input int output_count);
    session_abort            = 1'b0;
    session_finished         = 1'b0;
    session_reset_applied    = 1'b0;
    pixels_done              = (pixel_count == 0);
    parameters_done          = (parameter_count == 0);
    pixel_beats_accepted     = 0;
    parameter_beats_accepted = 0;
    output_beats_received    = 0;
    output_mismatches        = 0;
    measure_begin_cycle      = -1;
    measure_end_cycle        = -1;
    input_row_next           = 0;
    output_row_next          = 0;
    session_start_cycle      = cycle;
    last_progress_cycle      = cycle;
    output_idle_check        = 1'b0;
    session_active           = 1'b1;

    // The write fields of an idle register port are free, so they are
    // parked on a STATUS clear, which must not act while reg_req is low.
    if (register_mode == REGISTERS_NONE) begin
      reg_we    = 1'b1;
      reg_addr  = ADDR_STATUS;
      reg_wdata = ALL_BITS;
    end

    fork
      send_input(pixel_first, pixel_count, parameter_first, parameter_count);
      receive_output(output_first, output_count);
      drive_register_traffic();
      control_reset();
    join

    session_active = 1'b0;
    if (expect_reset && !session_reset_applied) begin
      fail("the reset did not meet the traffic");
    end
    if (!session_reset_applied && output_mismatches > 0) begin
      fail($sformatf("%0d output mismatches in case %s", output_mismatches, case_name));
    end
    session_abort     = 1'b0;
    output_idle_check = 1'b1;
  endtask

  task automatic play_case();
    run_session(0, case_pixel_beats, 0, case_parameter_beats, 0, case_output_beats);
    if (!session_reset_applied) begin
      ctus_since_reset     += case_ctus;
      pictures_since_reset += case_pictures;
      if (case_mismatch && !mismatch_pending) begin
        mismatch_pending       = 1'b1;
        mismatch_pending_value = case_mismatch_value;
      end
      if (!failed) begin
        $display("case %s: %0d output beats checked in %0d cycles", case_name,
                 case_output_beats, cycle - session_start_cycle);
      end
    end
  endtask

  task automatic check_after_case();
    logic [31:0] status;
    bit          completed;

    repeat (SETTLE_CYCLES) @(posedge clk);
    read_register(ADDR_STATUS, status, completed);
    if (status[0]) begin
      fail($sformatf("STATUS busy after case %s", case_name));
    end
    if (status[1] != mismatch_pending) begin
      fail($sformatf("STATUS position mismatch is %0d after case %s, expected %0d", status[1],
                     case_name, mismatch_pending));
    end
    if (mismatch_pending) begin
      check_register(ADDR_MISMATCH_POS, mismatch_pending_value, POSITION_MASK, "MISMATCH_POS");
      write_register(ADDR_STATUS, 32'h2);
      check_register(ADDR_STATUS, 32'd0, 32'h3, "STATUS after write-1-to-clear");
      mismatch_pending = 1'b0;
      $display("case %s: position mismatch %08h reported and cleared", case_name,
               mismatch_pending_value);
    end
    check_register(ADDR_CTU_COUNT, 32'(ctus_since_reset),     ALL_BITS, "CTU_COUNT");
    check_register(ADDR_PIC_COUNT, 32'(pictures_since_reset), ALL_BITS, "PIC_COUNT");

    // Every read takes four cycles, and latency probes leave the register
    // cleared
    if (register_mode != REGISTERS_PROBE && register_mode != REGISTERS_GROUPS) begin
      check_register(ADDR_BANK_LATENCY, 32'd4, 32'hF, "BANK_LATENCY");
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Steady state: from the first sample beat of CTU row 1 to the first of the
  // last CTU row, taken at full input rate, in cycles per 1,024 beats.
  task automatic test_throughput(input int format, input string figure, input bit with_latency);
    logic [31:0] latency;
    bit          completed;
    int          cycles;
    int          beats;

    prepare_case(case_list[0]);
    if (case_format != format) begin
      fail($sformatf("case %s has format %0d, the run needs %0d", case_name, case_format,
                     format));
    end
    if (ctu_rows() < 3 || case_pictures != 1) begin
      fail($sformatf("case %s is too short for a steady-state measurement", case_name));
    end
    program_case(1'b1);
    measure_begin_beat = case_width / 4 * 64;
    measure_end_beat   = case_width / 4 * 64 * (ctu_rows() - 1);
    play_case();
    check_after_case();

    if (measure_begin_cycle < 0 || measure_end_cycle <= measure_begin_cycle) begin
      fail("steady-state interval not observed");
    end
    cycles = measure_end_cycle - measure_begin_cycle;
    beats  = measure_end_beat - measure_begin_beat;
    $display("steady state: %0d cycles for %0d sample beats (CTU rows 1 to %0d)", cycles, beats,
             ctu_rows() - 2);
    $display("FIGURE %s %0.1f", figure, real'(cycles) * 1024.0 / real'(beats));
    if (with_latency) begin
      read_register(ADDR_BANK_LATENCY, latency, completed);
      $display("FIGURE bank_latency %0d", latency[3:0]);
    end
  endtask

  task automatic test_sequence();
    for (int i = 0; i < case_total; i++) begin
      prepare_case(case_list[i]);
      program_case(1'b1);
      play_case();
      check_after_case();
    end
  endtask

  task automatic test_backpressure();
    for (int i = 0; i < case_total; i++) begin
      prepare_case(case_list[i]);
      program_case(1'b1);
      gaps_enabled       = 1'b1;
      stalls_enabled     = 1'b1;
      long_stall_enabled = 1'b1;
      play_case();
      clear_session_settings();
      check_after_case();
    end
  endtask

  task automatic test_parameters_first();
    for (int i = 0; i < case_total; i++) begin
      prepare_case(case_list[i]);
      program_case(1'b1);
      ctu_order_enabled = 1'b1;
      play_case();
      clear_session_settings();
      check_after_case();
    end
  endtask

  task automatic check_idle_registers();
    logic [31:0] position_read;
    logic [31:0] position_again;
    bit          completed;

    // Unmapped addresses
    for (int i = 0; i < UNMAPPED_TOTAL; i++) begin
      write_register(UNMAPPED[i], random_word() | 32'h1);
      check_register(UNMAPPED[i], 32'd0, ALL_BITS, "unmapped address");
    end
    check_register(8'h52, table_identity(18), TABLE_MASK, "table 0 next to an unmapped write");
    check_register(8'h72, table_identity(37), TABLE_MASK, "table 1 next to an unmapped write");
    check_register(8'h92, table_identity(56), TABLE_MASK, "table 2 next to an unmapped write");

    // Read-only registers and fields
    write_register(ADDR_ID, ~ID_VALUE);
    check_register(ADDR_ID, ID_VALUE, ALL_BITS, "ID after a write");
    write_register(ADDR_STATUS, 32'h1);
    check_register(ADDR_STATUS, 32'd0, 32'h3, "STATUS after a write to busy");
    write_register(ADDR_CTU_COUNT, 32'h1234);
    check_register(ADDR_CTU_COUNT, 32'd0, ALL_BITS, "CTU_COUNT after a write");
    write_register(ADDR_PIC_COUNT, 32'h5);
    check_register(ADDR_PIC_COUNT, 32'd0, ALL_BITS, "PIC_COUNT after a write");
    read_register(ADDR_MISMATCH_POS, position_read, completed);
    write_register(ADDR_MISMATCH_POS, ~position_read);
    read_register(ADDR_MISMATCH_POS, position_again, completed);
    if ((position_again & POSITION_MASK) != (position_read & POSITION_MASK)) begin
      fail($sformatf("MISMATCH_POS changed from %08h to %08h by a write", position_read,
                     position_again));
    end

    // Read-write fields
    write_register(ADDR_CONFIG, 32'h1);
    check_register(ADDR_CONFIG, 32'h1, 32'h1, "CONFIG readback");
    write_register(ADDR_CONFIG, 32'h0);
    check_register(ADDR_CONFIG, 32'h0, 32'h1, "CONFIG readback");
    write_register(ADDR_PIC_SIZE, picture_size_value(1920, 1088));
    check_register(ADDR_PIC_SIZE, picture_size_value(1920, 1088), PIC_SIZE_MASK,
                   "PIC_SIZE readback");
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      case_tables[i] = random_word();
      write_register(table_address(i), case_tables[i]);
    end
    for (int i = 0; i < TABLE_REGISTERS; i++) begin
      check_register(table_address(i), case_tables[i], TABLE_MASK, "chroma QP table readback");
    end
  endtask

  task automatic test_registers();
    if (case_total < 2) begin
      fail("the register run needs two cases");
    end
    check_reset_values(1'b1);
    check_idle_registers();

    // The second case takes its format and size from writes during the first.
    load_config(case_list[1]);
    next_format = case_format;
    next_width  = case_width;
    next_height = case_height;
    prepare_case(case_list[0]);
    if (case_pictures != 1 || case_pixel_beats < 4096) begin
      fail($sformatf("case %s must be one picture of four CTUs or more", case_name));
    end
    program_case(1'b1);
    register_mode = REGISTERS_MEET;
    play_case();
    clear_session_settings();
    check_after_case();

    // Latency clear when idle
    write_register(ADDR_BANK_LATENCY, 32'h0);
    check_register(ADDR_BANK_LATENCY, 32'd0, 32'hF, "BANK_LATENCY after a clear");

    prepare_case(case_list[1]);
    program_case(1'b0);
    register_mode = REGISTERS_POLL;
    play_case();
    clear_session_settings();
    check_after_case();

    // Widest picture, which reaches every line-buffer macro
    prepare_flat_case(WIDE_WIDTH, WIDE_HEIGHT);
    program_case(1'b1);
    play_case();
    check_after_case();
  endtask

  task automatic test_latency();
    probe_delay       = 0;
    probes_with_reads = 0;
    prepare_flat_case(PROBE_SIZE, PROBE_SIZE);
    program_case(1'b1);
    for (int picture = 0; picture < PROBE_PICTURES; picture++) begin
      trickle_enabled = 1'b1;
      register_mode   = REGISTERS_PROBE;
      play_case();
      check_after_case();
      clear_session_settings();
    end
    if (probes_with_reads == 0) begin
      fail("no latency probe saw a working-store read");
    end
    $display("latency probes: %0d of them saw a read", probes_with_reads);

    group_probes            = 0;
    group_probes_with_reads = 0;
    for (int picture = 0; picture < GROUP_PICTURES; picture++) begin
      trickle_enabled = 1'b1;
      register_mode   = REGISTERS_GROUPS;
      play_case();
      check_after_case();
      clear_session_settings();
    end
    if (group_probes_with_reads == 0) begin
      fail("no group probe saw a working-store read");
    end
    $display("group probes: %0d of %0d saw a read", group_probes_with_reads, group_probes);
  endtask

  task automatic test_reset_mid_traffic();
    int pixel_count;
    int parameter_count;
    int output_count;
    int output_guaranteed;

    // Reset in mid-traffic
    prepare_case(case_list[0]);
    program_case(1'b1);
    expect_reset    = 1'b1;
    reset_trigger   = TRIGGER_CYCLES;
    reset_delay     = random_range(case_pixel_beats / 5, case_pixel_beats * 3 / 5);
    reset_low_edges = random_range(8, 20);
    play_case();
    clear_session_settings();

    // First cycle after the reset: a register read and a new picture at the
    // reset values of CONFIG and PIC_SIZE. The first four CTUs of the
    // reference case are also the first four of a 7680x4320 picture, and so
    // are their output windows. The next reset waits for three windows.
    prepare_case(REFERENCE_CASE);
    if (case_format != 0 || ctu_columns() <= REFERENCE_CTUS || ctu_rows() < 2) begin
      fail($sformatf("case %s cannot stand for the first CTUs of a 7680x4320 picture",
                     case_name));
    end
    pixel_count       = 0;
    parameter_count   = 0;
    output_count      = 0;
    output_guaranteed = 0;
    for (int cx = 0; cx < REFERENCE_CTUS; cx++) begin
      pixel_count     += ctu_pixel_beats(cx, 0);
      parameter_count += ctu_parameter_beats(cx, 0);
      output_count    += window_beats(cx, 0);
      if (cx < REFERENCE_CTUS - 1) begin
        output_guaranteed += window_beats(cx, 0);
      end
    end
    register_mode          = REGISTERS_FIRST;
    expect_reset           = 1'b1;
    reset_trigger          = TRIGGER_OUTPUT;
    reset_output_threshold = output_guaranteed;
    reset_delay            = random_range(0, 600);
    reset_low_edges        = random_range(8, 16);
    run_session(0, pixel_count, 0, parameter_count, 0, output_count);
    clear_session_settings();
    $display("first CTUs at the reset values: %0d output beats checked", output_beats_received);

    // A full case after the second reset
    prepare_case(case_list[0]);
    program_case(1'b1);
    play_case();
    check_after_case();
  endtask

  task automatic test_reset_minimum();
    int gaps [3] = '{0, 1, 3};

    check_reset_values(1'b1);
    prepare_case(case_list[0]);
    program_case(1'b1);
    play_case();
    check_after_case();

    foreach (gaps[i]) begin
      program_case(1'b1);
      gaps_enabled    = 1'b1;
      stalls_enabled  = 1'b1;
      register_mode   = REGISTERS_RANDOM;
      expect_reset    = 1'b1;
      reset_trigger   = TRIGGER_CYCLES;
      reset_delay     = random_range(20, case_pixel_beats + case_output_beats / 2);
      reset_low_edges = 8;
      reset_gap_edges = gaps[i];
      play_case();
      clear_session_settings();

      // First cycle after the reset
      check_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, PIC_SIZE_MASK, "PIC_SIZE in the first cycle");
      check_reset_values(1'b1);
      program_case(1'b1);
      play_case();
      check_after_case();
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  function automatic void split_cases(input string text);
    int start;
    start      = 0;
    case_total = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == 8'h2C) begin
        if (i > start) begin
          if (case_total == MAX_CASES) begin
            fail("too many cases in one run");
          end
          case_list[case_total] = text.substr(start, i - 1);
          case_total++;
        end
        start = i + 1;
      end
    end
  endfunction

  initial begin
    string       cases;
    int          power_on_edges;
    logic [31:0] data;
    bit          completed;

    // The RTL's assertions are held off until the power-on reset ends,
    // because a start from random register values trips them before then.
    $assertoff(0, dut);

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sequence";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "workload_444";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    if (!$value$plusargs("max_cycles=%d", cycle_limit)) begin
      cycle_limit = DEFAULT_CYCLES;
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases/";
    end
    row_cycles_enabled = $test$plusargs("row_cycles");
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 1;
    end
    split_cases(cases);
    $display("dbf_tb: test %s, cases %s, seed %0d, period %0.3f ns", test_name, cases, seed,
             period_ns);

    // Bench state
    session_active       = 1'b0;
    session_abort        = 1'b0;
    session_finished     = 1'b0;
    reset_in_progress    = 1'b0;
    ctus_since_reset     = 0;
    pictures_since_reset = 0;
    mismatch_pending     = 1'b0;
    clear_session_settings();

    // Ports
    clk           = 1'b0;
    rst_n         = 1'b0;
    pix_in_valid  = 1'b0;
    pix_in_data   = '0;
    par_in_valid  = 1'b0;
    par_in_data   = '0;
    pix_out_ready = 1'b1;
    reg_req       = 1'b0;
    reg_we        = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Power-on reset
    power_on_edges = (test_name == "reset_minimum") ? 8 : 12;
    reset_in_progress = 1'b1;
    repeat (power_on_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    reset_in_progress = 1'b0;
    monitors_enabled  = 1'b1;
    output_idle_check = 1'b1;
    $asserton(0, dut);
    if (reset_cycles_checked < power_on_edges - 2) begin
      fail("reset monitor did not run during the power-on reset");
    end

    // Request in the first cycle
    read_register(ADDR_ID, data, completed);
    if (data != ID_VALUE) begin
      fail($sformatf("ID reads %08h in the first cycle after reset", data));
    end

    if (test_name == "workload") begin
      test_throughput(0, "ctu_cycles", 1'b1);
    end
    else if (test_name == "throughput_422") begin
      test_throughput(1, "ctu_cycles_422", 1'b0);
    end
    else if (test_name == "dense") begin
      test_throughput(0, "ctu_cycles_dense", 1'b0);
    end
    else if (test_name == "sequence") begin
      test_sequence();
    end
    else if (test_name == "backpressure") begin
      test_backpressure();
    end
    else if (test_name == "parameters_first") begin
      test_parameters_first();
    end
    else if (test_name == "registers") begin
      test_registers();
    end
    else if (test_name == "latency") begin
      test_latency();
    end
    else if (test_name == "reset_mid_traffic") begin
      test_reset_mid_traffic();
    end
    else if (test_name == "reset_minimum") begin
      test_reset_minimum();
    end
    else begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (!failed) begin
      $display("dbf_tb: %0d cycles", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
