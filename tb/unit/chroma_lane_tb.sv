// ---------------------------------------------------------------------------
// chroma_lane_tb.sv : unit testbench of the chroma lane
// ---------------------------------------------------------------------------

module chroma_lane_tb;

  localparam int TAG_WIDTH    = 16;
  localparam int MAX_VECTORS  = 16384;
  localparam int PASS_SIZE    = 16384;
  localparam int REPORT_LIMIT = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 clk;
  logic                 rst_n;
  logic                 in_valid;
  logic [79:0]          in_line;
  logic [79:0]          in_first;
  logic [79:0]          in_last;
  logic                 in_enable;
  logic                 in_long_p;
  logic                 in_long_q;
  logic                 in_ctb_boundary;
  logic [8:0]           in_beta;
  logic [8:0]           in_tc;
  logic                 in_no_p;
  logic                 in_no_q;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [79:0]          out_line;
  logic [TAG_WIDTH-1:0] out_tag;

  dbf_chroma_lane #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_line         (in_line),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_enable       (in_enable),
    .in_long_p       (in_long_p),
    .in_long_q       (in_long_q),
    .in_ctb_boundary (in_ctb_boundary),
    .in_beta         (in_beta),
    .in_tc           (in_tc),
    .in_no_p         (in_no_p),
    .in_no_q         (in_no_q),
    .in_tag          (in_tag),
    .out_valid       (out_valid),
    .out_line        (out_line),
    .out_tag         (out_tag)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ==========================================================================
  // Vectors from the reference model
  // ==========================================================================

  logic [79:0]  vector_line     [MAX_VECTORS];
  logic [79:0]  vector_first    [MAX_VECTORS];
  logic [79:0]  vector_last     [MAX_VECTORS];
  logic         vector_long_p   [MAX_VECTORS];
  logic         vector_long_q   [MAX_VECTORS];
  logic         vector_ctb      [MAX_VECTORS];
  logic [8:0]   vector_beta     [MAX_VECTORS];
  logic [8:0]   vector_tc       [MAX_VECTORS];
  logic         vector_no_p     [MAX_VECTORS];
  logic         vector_no_q     [MAX_VECTORS];
  logic [79:0]  vector_expected [MAX_VECTORS];
  int           vector_count;

  // Returns with vector_count at zero when the file cannot be used
  task automatic load_vectors(input string path);
    int          file;
    int          fields;
    string       text;
    logic [79:0] line;
    logic [79:0] first;
    logic [79:0] last;
    logic [79:0] expected;
    logic [31:0] long_p;
    logic [31:0] long_q;
    logic [31:0] ctb_boundary;
    logic [31:0] beta;
    logic [31:0] tc;
    logic [31:0] no_p;
    logic [31:0] no_q;

    vector_count = 0;
    file         = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      return;
    end

    // One vector a line; a line that is not blank must hold every field
    while ($fgets(text, file) != 0) begin
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h",
                       line, first, last, long_p, long_q, ctb_boundary, beta, tc, no_p, no_q, expected);
      if (fields == 11) begin
        if (vector_count == MAX_VECTORS) begin
          $display("ERROR more than %0d vectors in %s", MAX_VECTORS, path);
          $fclose(file);
          vector_count = 0;
          return;
        end
        vector_line[vector_count]     = line;
        vector_first[vector_count]    = first;
        vector_last[vector_count]     = last;
        vector_long_p[vector_count]   = long_p[0];
        vector_long_q[vector_count]   = long_q[0];
        vector_ctb[vector_count]      = ctb_boundary[0];
        vector_beta[vector_count]     = beta[8:0];
        vector_tc[vector_count]       = tc[8:0];
        vector_no_p[vector_count]     = no_p[0];
        vector_no_q[vector_count]     = no_q[0];
        vector_expected[vector_count] = expected;
        vector_count                  = vector_count + 1;
      end
      else if (fields > 0 || text.len() > 1) begin
        $display("ERROR malformed vector after %0d lines of %s", vector_count, path);
        $fclose(file);
        vector_count = 0;
        return;
      end
    end
    $fclose(file);
    if (vector_count == 0) begin
      $display("ERROR no vectors in %s", path);
    end
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Expected line, issue cycle and state of each tag in flight
  logic [79:0]  expected_line [PASS_SIZE * 4];
  int           issue_cycle   [PASS_SIZE * 4];
  logic         in_flight     [PASS_SIZE * 4];

  logic checking;
  int   cycle;
  int   passed;
  int   failed;
  int   outstanding;

  task automatic report(input string message);
    failed = failed + 1;
    if (failed <= REPORT_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Outputs are checked mid-cycle, after the registers have settled, from
  // the first clock edge in reset on
  always @(negedge clk) begin
    if (checking && $isunknown(out_valid)) begin
      report("out_valid unknown");
    end
    else if (out_valid && $isunknown(out_tag)) begin
      report("out_tag unknown");
    end
    else if (out_valid) begin
      if (!in_flight[out_tag]) begin
        report($sformatf("unexpected output, tag %0d", out_tag));
      end
      else if (cycle - issue_cycle[out_tag] != u_dut.LATENCY) begin
        report($sformatf("tag %0d after %0d cycles, expected %0d", out_tag,
                         cycle - issue_cycle[out_tag], u_dut.LATENCY));
        in_flight[out_tag] = 1'b0;
        outstanding        = outstanding - 1;
      end
      else if (out_line !== expected_line[out_tag]) begin
        report($sformatf("tag %0d line %020h, expected %020h", out_tag, out_line,
                         expected_line[out_tag]));
        in_flight[out_tag] = 1'b0;
        outstanding        = outstanding - 1;
      end
      else begin
        passed             = passed + 1;
        in_flight[out_tag] = 1'b0;
        outstanding        = outstanding - 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Unknown data while no line is offered
  task automatic idle();
    in_valid        = 1'b0;
    in_line         = 'x;
    in_first        = 'x;
    in_last         = 'x;
    in_enable       = 'x;
    in_long_p       = 'x;
    in_long_q       = 'x;
    in_ctb_boundary = 'x;
    in_beta         = 'x;
    in_tc           = 'x;
    in_no_p         = 'x;
    in_no_q         = 'x;
    in_tag          = 'x;
  endtask

  task automatic issue(input int index, input int tag, input logic enable);
    in_valid        = 1'b1;
    in_line         = vector_line[index];
    in_first        = vector_first[index];
    in_last         = vector_last[index];
    in_enable       = enable;
    in_long_p       = vector_long_p[index];
    in_long_q       = vector_long_q[index];
    in_ctb_boundary = vector_ctb[index];
    in_beta         = vector_beta[index];
    in_tc           = vector_tc[index];
    in_no_p         = vector_no_p[index];
    in_no_q         = vector_no_q[index];
    in_tag          = TAG_WIDTH'(tag);
    expected_line[tag] = enable ? vector_expected[index] : vector_line[index];
    issue_cycle[tag]   = cycle;
    in_flight[tag]     = 1'b1;
    outstanding        = outstanding + 1;
  endtask

  // Lines in flight at a reset are dropped
  task automatic drop_in_flight();
    for (int tag = 0; tag < PASS_SIZE * 4; tag++) begin
      in_flight[tag] = 1'b0;
    end
    outstanding = 0;
  endtask

  // Inputs change just after a rising edge and are sampled at the next one
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drain();
    idle();
    for (int i = 0; i < 4 * u_dut.LATENCY; i++) begin
      next_cycle();
      idle();
    end
  endtask

  initial begin
    string path;
    int    wait_cycles;

    passed      = 0;
    failed      = 0;
    outstanding = 0;
    cycle       = 0;
    checking    = 1'b0;
    for (int tag = 0; tag < PASS_SIZE * 4; tag++) begin
      in_flight[tag] = 1'b0;
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors=FILE given");
      path = "";
    end
    else begin
      load_vectors(path);
    end
    if (vector_count == 0) begin
      $display("0 passed, 1 failed");
      $finish;
    end
    else begin
      $display("%0d vectors from %s", vector_count, path);
    end

    // Reset with random valid inputs, no output may appear
    rst_n = 1'b0;
    idle();
    for (int i = 0; i < 8; i++) begin
      next_cycle();
      idle();
      in_valid = 1'b1;
    end

    // Pass 0: every vector back to back, from the first cycle after reset
    next_cycle();
    rst_n = 1'b1;
    for (int index = 0; index < vector_count; index++) begin
      issue(index, index, 1'b1);
      next_cycle();
    end
    drain();

    // Pass 1: random gaps and random enable
    for (int index = 0; index < vector_count; index++) begin
      wait_cycles = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
      for (int i = 0; i < wait_cycles; i++) begin
        idle();
        next_cycle();
      end
      issue(index, PASS_SIZE + index, 1'($urandom_range(0, 7) != 0));
      next_cycle();
    end
    drain();

    // Pass 2: a two-cycle reset in mid-traffic, and a line in the cycle in
    // which the reset is released
    for (int index = 0; index < vector_count; index++) begin
      if (index == vector_count / 2) begin
        rst_n = 1'b0;
        idle();
        next_cycle();
        drop_in_flight();
        idle();
        next_cycle();
        rst_n = 1'b1;
      end
      issue(index, 2 * PASS_SIZE + index, 1'b1);
      next_cycle();
    end
    drain();

    if (outstanding != 0) begin
      failed = failed + outstanding;
      $display("%0d lines never came out", outstanding);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
