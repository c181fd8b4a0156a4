// ---------------------------------------------------------------------------
// scan_flush_tb.sv : shift run through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD_NS  = 5.0;
  localparam int  TAIL       = 256;
  localparam int  MAX_CYCLES = 16384;

  logic         clk = 1'b0;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Shift mode holds scan_en alone, so every other input is unknown
  dbf u_dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .pix_in_valid  (1'bx),
    .pix_in_data   ({120{1'bx}}),
    .pix_in_ready  (),
    .par_in_valid  (1'bx),
    .par_in_data   ({64{1'bx}}),
    .par_in_ready  (),
    .pix_out_valid (),
    .pix_out_data  (),
    .pix_out_ready (1'bx),
    .reg_req       (1'bx),
    .reg_we        (1'bx),
    .reg_addr      ({8{1'bx}}),
    .reg_wdata     ({32{1'bx}}),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Chains and patterns
  // ==========================================================================

  // One word per chain from the netlist trace: source port, parity, length
  logic [31:0] chain_words [CHAINS];
  int          source [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  int          cycles;
  int          part;
  int          parts;
  bit          own [CHAINS];
  logic        pattern [CHAINS][MAX_CYCLES];

  // A different pseudo-random sequence on each chain tells a chain from its
  // neighbours and a length from one that is a bit off
  task automatic make_patterns();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e37_79b9 * (c + 1);
      for (int t = 0; t < cycles; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  // After edge t a chain of L flip-flops shows the bit that entered at edge
  // t - L + 1, inverted when the chain inverts
  task automatic compare(input int t);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (own[c] && t >= length[c]) begin
        expected = pattern[source[c]][t - length[c]] ^ parity[c];
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknowns[c]++;
        end
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (first_bad[c] < 0) begin
            first_bad[c] = t;
          end
        end
      end
    end
  endtask

  initial begin
    string path;
    int    longest;
    bit    passed;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-FLUSH FAIL: no +chains file");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      chain_words[c] = 'x;
    end
    $readmemh(path, chain_words);

    // The netlist may hold every chain or only every parts-th from part
    if (!$value$plusargs("part=%d", part)) begin
      part = 0;
    end
    if (!$value$plusargs("parts=%d", parts)) begin
      parts = 1;
    end
    if (parts < 1 || part < 0 || part >= parts) begin
      $display("SCAN-FLUSH FAIL: part %0d of %0d", part, parts);
      $finish;
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_words[c])) begin
        $display("SCAN-FLUSH FAIL: %s holds no word for chain %0d", path, c);
        $finish;
      end
      source[c]     = int'(chain_words[c][31:28]);
      parity[c]     = chain_words[c][20];
      length[c]     = int'(chain_words[c][19:0]);
      compared[c]   = 0;
      mismatches[c] = 0;
      unknowns[c]   = 0;
      first_bad[c]  = -1;
      own[c]        = c % parts == part;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end

    // One length of the longest chain fills every chain, and the tail then
    // comes out of each, after passing through all its flip-flops
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN-FLUSH FAIL: %0d cycles needed, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    make_patterns();

    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern[c][0];
    end
    for (int t = 1; t < cycles; t++) begin
      @(negedge clk);
      compare(t);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
    end

    passed = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!own[c]) begin
        continue;
      end
      if (mismatches[c] == 0 && compared[c] >= TAIL) begin
        $display("chain %2d: length %0d, %s, %0d bits compared: PASS", c, length[c],
                 parity[c] ? "inverting" : "not inverting", compared[c]);
      end else begin
        passed = 1'b0;
        $display("chain %2d: length %0d, %0d bits compared, %0d wrong (%0d unknown), first at cycle %0d: FAIL",
                 c, length[c], compared[c], mismatches[c], unknowns[c], first_bad[c]);
      end
    end
    $display("%0d shift cycles", cycles);
    if (passed) begin
      $display("SCAN-FLUSH PASS");
    end else begin
      $display("SCAN-FLUSH FAIL");
    end
    $finish;
  end

endmodule
