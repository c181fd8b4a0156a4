// ---------------------------------------------------------------------------
// dbf_four_state_tb.sv : four-state run of dbf from power-up
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dbf_four_state_tb;

  localparam real PERIOD_NS    = 0.952;
  localparam int  RESET_EDGES  = 8;
  localparam int  EFFECT_EDGE  = 4;
  localparam int  POWER_EDGES  = 3;
  localparam int  IDLE_CYCLES  = 40;
  localparam int  MAX_BEATS    = 16384;
  localparam int  TABLE_WORDS  = 57;
  localparam int  REPORT_LIMIT = 20;
  localparam int  STALL_PERIOD = 7;
  localparam int  STALL_LIMIT  = 3000;

  localparam logic [31:0] ID_VALUE = 32'h4442_4601;

  logic         clk = 1'b0;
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

  dbf u_dut (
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

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  int  cycle;
  int  edges_after_fall;
  bit  reset_fallen;
  int  unknown_count;
  int  problem_count;
  int  edges_checked;

  // The run stops at the limit, since the first reports tell the cause
  task automatic report(input string text);
    problem_count++;
    $display("cycle %0d: %s", cycle, text);
    if (problem_count >= REPORT_LIMIT) begin
      finish_run();
    end
  endtask

  // Every handshake output, and the data that a handshake qualifies
  task automatic check_outputs(input string edge_name);
    logic [3:0] control;
    control = {pix_in_ready, par_in_ready, pix_out_valid, reg_ack};
    edges_checked++;
    if ($isunknown(control)) begin
      unknown_count++;
      report($sformatf("%s edge: pix_in_ready %b, par_in_ready %b, pix_out_valid %b, reg_ack %b",
                       edge_name, pix_in_ready, par_in_ready, pix_out_valid, reg_ack));
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      unknown_count++;
      report($sformatf("%s edge: reg_rdata %h with reg_ack", edge_name, reg_rdata));
    end
    if (pix_out_valid === 1'b1 && $isunknown(pix_out_data)) begin
      unknown_count++;
      report($sformatf("%s edge: pix_out_data %h with pix_out_valid", edge_name, pix_out_data));
    end
  endtask

  always @(negedge rst_n) begin
    reset_fallen = 1'b1;
  end

  // The reset has taken effect at the fourth rising edge after rst_n falls,
  // so the values after that edge are the first that must be known
  always @(posedge clk) begin
    cycle++;
    if (reset_fallen) begin
      edges_after_fall++;
    end
    if (edges_after_fall > EFFECT_EDGE) begin
      check_outputs("rising");
    end
  end

  always @(negedge clk) begin
    if (edges_after_fall >= EFFECT_EDGE) begin
      check_outputs("falling");
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  // Words that $readmemh leaves unread keep all ones in their top bits
  logic [127:0] pixel_input     [MAX_BEATS];
  logic [67:0]  parameter_input [MAX_BEATS];
  logic [127:0] pixel_output    [MAX_BEATS];
  logic [35:0]  config_words    [8];
  logic [35:0]  table_words     [TABLE_WORDS];

  string case_name;
  string directory;
  int    case_format;
  int    case_width;
  int    case_height;
  int    pixel_beats;
  int    parameter_beats;
  int    output_beats;
  int    case_pictures;
  bit    data_ready;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor != 0) begin
      $fclose(descriptor);
    end
    return descriptor != 0;
  endfunction

  task automatic load_case();
    string names [5];

    data_ready = 1'b0;
    names = '{"config.hex", "tables.hex", "pix_in.hex", "par_in.hex", "pix_out.hex"};
    foreach (names[i]) begin
      if (!file_exists({directory, names[i]})) begin
        report($sformatf("cannot open %s%s", directory, names[i]));
        return;
      end
    end

    for (int i = 0; i < 8; i++) begin
      config_words[i] = '1;
    end
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_words[i] = '1;
    end
    $readmemh({directory, "config.hex"}, config_words);
    $readmemh({directory, "tables.hex"}, table_words);

    case_format     = int'(config_words[0][31:0]);
    case_width      = int'(config_words[1][31:0]);
    case_height     = int'(config_words[2][31:0]);
    pixel_beats     = int'(config_words[3][31:0]);
    parameter_beats = int'(config_words[4][31:0]);
    output_beats    = int'(config_words[5][31:0]);
    case_pictures   = int'(config_words[6][31:0]);

    if (config_words[7][35:32] != 4'h0 || table_words[TABLE_WORDS-1][35:32] != 4'h0) begin
      report($sformatf("%s: config.hex or tables.hex is short", case_name));
      return;
    end
    if (pixel_beats < 1 || pixel_beats > MAX_BEATS || parameter_beats < 1
        || parameter_beats > MAX_BEATS || output_beats < 1 || output_beats > MAX_BEATS) begin
      report($sformatf("%s: beat counts %0d, %0d, %0d outside 1 to %0d", case_name,
                       pixel_beats, parameter_beats, output_beats, MAX_BEATS));
      return;
    end

    for (int i = 0; i < MAX_BEATS; i++) begin
      pixel_input[i]     = '1;
      parameter_input[i] = '1;
      pixel_output[i]    = '1;
    end
    $readmemh({directory, "pix_in.hex"},  pixel_input,     0, pixel_beats - 1);
    $readmemh({directory, "par_in.hex"},  parameter_input, 0, parameter_beats - 1);
    $readmemh({directory, "pix_out.hex"}, pixel_output,    0, output_beats - 1);
    if (pixel_input[pixel_beats-1][127:120] != 8'h00
        || parameter_input[parameter_beats-1][67:64] != 4'h0
        || pixel_output[output_beats-1][127:120] != 8'h00) begin
      report($sformatf("%s: a stream file is shorter than config.hex says", case_name));
      return;
    end
    data_ready = 1'b1;
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Inputs change on the falling edge; data that no valid or request
  // qualifies is driven unknown
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    read_data = 'x;
    waited    = 0;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 8);
    if (reg_ack === 1'b1) begin
      read_data = reg_rdata;
    end else begin
      report($sformatf("no reg_ack for address %02h", address));
    end
    @(negedge clk);
    reg_req   = 1'b0;
    reg_we    = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input logic [31:0] mask);
    logic [31:0] data;
    register_access(1'b0, address, '0, data);
    if ((data & mask) !== (expected & mask)) begin
      report($sformatf("register %02h reads %h, expected %h under mask %h", address, data,
                       expected, mask));
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  int pixels_sent;
  int parameters_sent;
  int outputs_received;
  int output_mismatches;

  task automatic send_pixels();
    while (pixels_sent < pixel_beats) begin
      @(negedge clk);
      pix_in_valid = 1'b1;
      pix_in_data  = pixel_input[pixels_sent][119:0];
      do begin
        @(posedge clk);
      end while (pix_in_ready !== 1'b1);
      pixels_sent++;
    end
    @(negedge clk);
    pix_in_valid = 1'b0;
    pix_in_data  = 'x;
  endtask

  task automatic send_parameters();
    while (parameters_sent < parameter_beats) begin
      @(negedge clk);
      par_in_valid = 1'b1;
      par_in_data  = parameter_input[parameters_sent][63:0];
      do begin
        @(posedge clk);
      end while (par_in_ready !== 1'b1);
      parameters_sent++;
    end
    @(negedge clk);
    par_in_valid = 1'b0;
    par_in_data  = 'x;
  endtask

  // Ready drops for one cycle in every few, so that the output holds beats
  task automatic receive_output();
    while (outputs_received < output_beats) begin
      @(negedge clk);
      pix_out_ready = (cycle % STALL_PERIOD) != 0;
      @(posedge clk);
      if (pix_out_valid === 1'b1 && pix_out_ready) begin
        if (pix_out_data !== pixel_output[outputs_received][119:0]) begin
          output_mismatches++;
          report($sformatf("output beat %0d is %h, expected %h", outputs_received, pix_out_data,
                           pixel_output[outputs_received][119:0]));
        end
        outputs_received++;
      end
    end
    @(negedge clk);
    pix_out_ready = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int max_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "narrow_422";
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 20000;
    end
    directory = {"tests/cases/", case_name, "/"};

    // Power-up: every register and rst_n unknown, idle data unknown
    rst_n         = 1'bx;
    pix_in_valid  = 1'b0;
    pix_in_data   = 'x;
    par_in_valid  = 1'b0;
    par_in_data   = 'x;
    pix_out_ready = 1'b1;
    reg_req       = 1'b0;
    reg_we        = 'x;
    reg_addr      = 'x;
    reg_wdata     = 'x;
    scan_en       = 1'b0;
    scan_in       = 'x;
    load_case();
    repeat (POWER_EDGES) @(posedge clk);

    // Reset of the minimum length, starting and ending between edges. A
    // fall from unknown counts as the fall of rst_n.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    if (data_ready) begin
      check_register(8'h00, ID_VALUE, '1);
      write_register(8'h05, '0);
      write_register(8'h01, 32'(case_format));
      write_register(8'h02, {3'd0, 13'(case_height), 3'd0, 13'(case_width)});
      for (int i = 0; i < TABLE_WORDS; i++) begin
        write_register(8'h40 + 8'(32 * (i / 19) + i % 19), table_words[i][31:0]);
      end
      check_register(8'h02, {3'd0, 13'(case_height), 3'd0, 13'(case_width)}, '1);
      check_register(8'h03, '0, '1);

      fork
        send_pixels();
        send_parameters();
        receive_output();
      join

      repeat (IDLE_CYCLES) @(posedge clk);
      check_register(8'h03, '0, '1);
      check_register(8'h07, 32'(case_pictures), '1);
    end
    finish_run();
  end

  // Watchdogs: the whole run, and output progress once the streams start
  int progress_cycle;
  int progress_beats;

  always @(posedge clk) begin
    if (outputs_received != progress_beats || pixels_sent == 0) begin
      progress_beats = outputs_received;
      progress_cycle = cycle;
    end else if (outputs_received < output_beats && cycle - progress_cycle > STALL_LIMIT) begin
      report($sformatf("no output beat for %0d cycles, %0d of %0d received", STALL_LIMIT,
                       outputs_received, output_beats));
      finish_run();
    end
  end

  initial begin
    wait (cycle >= max_cycles);
    report($sformatf("watchdog: %0d cycles, %0d of %0d sample beats, %0d of %0d parameter beats, %0d of %0d output beats",
                     cycle, pixels_sent, pixel_beats, parameters_sent, parameter_beats,
                     outputs_received, output_beats));
    finish_run();
  end

  task automatic finish_run();
    $display("case %s: %0d cycles, %0d edges checked, %0d unknown, %0d of %0d output beats, %0d mismatches",
             case_name, cycle, edges_checked, unknown_count, outputs_received, output_beats,
             output_mismatches);
    if (problem_count == 0 && data_ready && edges_checked > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d problems", problem_count);
    end
    $finish;
  endtask

endmodule
