// ---------------------------------------------------------------------------
// xbar_tb.sv : unit testbench of the crossbar and banks
// ---------------------------------------------------------------------------

module xbar_tb;

  import dbf_pkg::*;

  localparam int CYCLES        = 24000;
  localparam int READ_LATENCY  = 4;
  localparam int WORDS         = 256;
  localparam int REPORT_LIMIT  = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        clk;
  logic                        rst_n;
  logic                        scan_en;
  logic [2:0]                  rotation;
  logic [PORTS-1:0]            req_valid;
  logic [PORTS-1:0]            req_write;
  logic [PORTS*BANK_ADDR-1:0]  req_address;
  logic [PORTS*BEAT_WIDTH-1:0] req_data;
  logic [PORTS-1:0]            rsp_valid;
  logic [PORTS*BEAT_WIDTH-1:0] rsp_data;
  logic                        latency_clear;
  logic [3:0]                  worst_latency;

  dbf_xbar u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    longint                issue_cycle;
    bit                    known;
    logic [BEAT_WIDTH-1:0] data;
    int                    bank;
    int                    address;
  } read_t;

  logic [BEAT_WIDTH-1:0] model_word  [BANKS][WORDS];
  bit                    model_known [BANKS][WORDS];
  read_t                 outstanding [PORTS][$];

  longint now;
  int     expected_rotation;
  int     expected_worst;
  int     passed;
  int     failed;

  // Coverage of the run
  int     reads_checked;
  int     reads_with_data;
  int     writes_issued;
  int     clears_with_return;
  int     clears_without_return;
  int     resets_seen;
  int     first_cycle_reads;
  bit     after_reset;
  bit     reset_applied;

  // Stimulus state
  int     reset_cycles_left;
  int     density;
  int     address_span;
  bit     scan_toggle;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL cycle %0d: %s", now, message);
      end
    end
  endfunction

  function automatic logic [BEAT_WIDTH-1:0] random_beat();
    logic [127:0] wide;
    wide = {$urandom(), $urandom(), $urandom(), $urandom()};
    return wide[BEAT_WIDTH-1:0];
  endfunction

  // Traffic phases: dense on few words, sparse on all words, scan enable
  // toggling, then dense again with frequent resets
  function automatic void set_phase();
    if (now < 6000) begin
      density      = 90;
      address_span = 16;
      scan_toggle  = 1'b0;
    end else if (now < 12000) begin
      density      = 40;
      address_span = WORDS;
      scan_toggle  = 1'b0;
    end else if (now < 18000) begin
      density      = 70;
      address_span = 32;
      scan_toggle  = 1'b1;
    end else begin
      density      = 100;
      address_span = 8;
      scan_toggle  = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Checks and stimulus, once per clock edge
  // ==========================================================================

  always @(posedge clk) begin
    int     newest;
    int     latency;
    int     bank;
    int     address;
    bit     any_return;
    bit     next_reset;
    bit     force_all;
    read_t  read;

    // Outputs are unknown until the first reset edge
    if (reset_applied) begin
      check(int'(rotation) == expected_rotation,
            $sformatf("rotation %0d, expected %0d", rotation, expected_rotation));
      check(int'(worst_latency) == expected_worst,
            $sformatf("worst latency %0d, expected %0d", worst_latency, expected_worst));
    end

    // Returned reads
    newest     = 0;
    any_return = 1'b0;
    for (int m = 0; m < PORTS && reset_applied; m++) begin
      if (outstanding[m].size() > 0 && now - outstanding[m][0].issue_cycle > longint'(READ_LATENCY) && !rsp_valid[m]) begin
        read = outstanding[m].pop_front();
        check(1'b0, $sformatf("port %0d read from bank %0d address %0d did not return", m, read.bank, read.address));
      end
      if (rsp_valid[m]) begin
        any_return = 1'b1;
        if (outstanding[m].size() == 0) begin
          check(1'b0, $sformatf("port %0d returned data with no read outstanding", m));
        end else begin
          read    = outstanding[m].pop_front();
          latency = int'(now - read.issue_cycle);
          newest  = (latency > newest) ? latency : newest;
          reads_checked++;
          check(latency == READ_LATENCY,
                $sformatf("port %0d read latency %0d", m, latency));
          if (read.known) begin
            reads_with_data++;
            check(rsp_data[BEAT_WIDTH*m +: BEAT_WIDTH] == read.data,
                  $sformatf("port %0d bank %0d address %0d data %h, expected %h",
                            m, read.bank, read.address, rsp_data[BEAT_WIDTH*m +: BEAT_WIDTH], read.data));
          end
        end
      end
    end

    // Requests held in the cycle now ending
    if (rst_n) begin
      for (int m = 0; m < PORTS; m++) begin
        if (req_valid[m]) begin
          bank    = (expected_rotation + m) % BANKS;
          address = int'(req_address[BANK_ADDR*m +: BANK_ADDR]);
          if (req_write[m]) begin
            model_word[bank][address]  = req_data[BEAT_WIDTH*m +: BEAT_WIDTH];
            model_known[bank][address] = 1'b1;
            writes_issued++;
          end else begin
            read.issue_cycle = now;
            read.known       = model_known[bank][address];
            read.data        = model_word[bank][address];
            read.bank        = bank;
            read.address     = address;
            outstanding[m].push_back(read);
            if (after_reset) begin
              first_cycle_reads++;
            end
          end
        end
      end
    end

    // Model state for the next cycle
    if (!rst_n) begin
      reset_applied = 1'b1;
      for (int m = 0; m < PORTS; m++) begin
        outstanding[m].delete();
      end
      expected_rotation = 0;
      expected_worst    = 0;
    end else begin
      if (latency_clear) begin
        expected_worst = newest;
        if (any_return) begin
          clears_with_return++;
        end else begin
          clears_without_return++;
        end
      end else if (newest > expected_worst) begin
        expected_worst = newest;
      end
      expected_rotation = (expected_rotation + 1) % BANKS;
    end

    // Reset schedule: one at the start, then random lengths of 1 to 4
    // cycles, more often in the last phase
    now++;
    set_phase();
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
    end else if ($urandom_range(999) < ((now >= 18000) ? 10 : 2)) begin
      reset_cycles_left = $urandom_range(3);
      resets_seen++;
    end else begin
      reset_cycles_left = -1;
    end
    next_reset  = (reset_cycles_left >= 0);
    force_all   = !rst_n && !next_reset;
    after_reset = force_all;

    // Next cycle's inputs, registered as the masters do
    rst_n         <= !next_reset;
    latency_clear <= !next_reset && ($urandom_range(99) < 4);
    scan_en       <= scan_toggle && ($urandom_range(99) < 30);
    for (int m = 0; m < PORTS; m++) begin
      req_valid[m]                            <= !next_reset && (force_all || $urandom_range(99) < density);
      req_write[m]                            <= ($urandom_range(1) == 1);
      req_address[BANK_ADDR*m +: BANK_ADDR]   <= BANK_ADDR'($urandom_range(address_span - 1));
      req_data[BEAT_WIDTH*m +: BEAT_WIDTH]    <= random_beat();
    end
  end

  // ==========================================================================
  // Start and summary
  // ==========================================================================

  initial begin
    now                   = 0;
    passed                = 0;
    failed                = 0;
    reads_checked         = 0;
    reads_with_data       = 0;
    writes_issued         = 0;
    clears_with_return    = 0;
    clears_without_return = 0;
    resets_seen           = 1;
    first_cycle_reads     = 0;
    after_reset           = 1'b0;
    reset_applied         = 1'b0;
    expected_rotation     = 0;
    expected_worst        = 0;
    reset_cycles_left     = 3;
    rst_n                 = 1'b0;
    scan_en               = 1'b0;
    latency_clear         = 1'b0;
    req_valid             = '0;
    req_write             = '0;
    req_address           = '0;
    req_data              = '0;
    set_phase();

    repeat (CYCLES) @(posedge clk);
    #1;

    // The run must have exercised what it claims to check
    check(reads_with_data > 20000, $sformatf("only %0d reads checked against written data", reads_with_data));
    check(writes_issued > 20000, $sformatf("only %0d writes", writes_issued));
    check(clears_with_return > 10, $sformatf("only %0d clears with a read returning", clears_with_return));
    check(clears_without_return > 10, $sformatf("only %0d clears with no read returning", clears_without_return));
    check(resets_seen > 20, $sformatf("only %0d resets", resets_seen));
    check(first_cycle_reads > 20, $sformatf("only %0d reads in a first cycle after reset", first_cycle_reads));

    $display("reads %0d (%0d with data), writes %0d, resets %0d, clears %0d with and %0d without a return",
             reads_checked, reads_with_data, writes_issued, resets_seen, clears_with_return, clears_without_return);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "crossbar testbench failed");
    end
    $finish;
  end

endmodule
