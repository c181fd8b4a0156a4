// ---------------------------------------------------------------------------
// vertical_pass_tb.sv : unit testbench of the sample input and vertical pass
// ---------------------------------------------------------------------------

module vertical_pass_tb;

  import dbf_pkg::*;

  parameter int CHROMA_LANES = 2;

  localparam int MAX_BEATS    = 65536;
  localparam int MAX_RECORDS  = 16384;
  localparam int MAX_CTUS     = 512;
  localparam int REPORT_LIMIT = 20;
  localparam int WRITE_DELAY  = 3;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        scan_en;

  logic                        pix_in_valid;
  logic [BEAT_WIDTH-1:0]       pix_in_data;
  logic                        pix_in_ready;
  logic                        ctx_valid;
  logic                        ctx_ready;
  ctu_context_t                ctx;

  logic                        beat_valid;
  logic                        beat_ready;
  logic [BEAT_WIDTH-1:0]       beat_data;
  logic                        beat_ctu_first;
  logic                        beat_band_first;
  ctu_context_t                beat_ctx;

  logic                        vrec_valid;
  logic                        vrec_ready;
  edge_record_t                vrec;
  logic [2:0]                  rotation;
  logic [1:0]                  pass_req_valid;
  logic [1:0]                  pass_req_write;
  logic [2*BANK_ADDR-1:0]      pass_req_address;
  logic [2*BEAT_WIDTH-1:0]     pass_req_data;
  logic [1:0]                  pass_rsp_valid;
  logic [2*BEAT_WIDTH-1:0]     pass_rsp_data;
  logic                        vband_valid;
  logic [3:0]                  vband_index;
  logic                        hctx_valid;
  logic                        hctx_ready;
  ctu_context_t                hctx;
  logic                        release_valid;
  logic                        release_slot;
  logic [3:0]                  release_band;

  logic [PORTS-1:0]            req_valid;
  logic [PORTS-1:0]            req_write;
  logic [PORTS*BANK_ADDR-1:0]  req_address;
  logic [PORTS*BEAT_WIDTH-1:0] req_data;
  logic [PORTS-1:0]            rsp_valid;
  logic [PORTS*BEAT_WIDTH-1:0] rsp_data;
  logic [3:0]                  worst_latency;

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

  dbf_vertical_pass #(
    .CHROMA_LANES (CHROMA_LANES)
  ) u_pass (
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
    .req_valid       (pass_req_valid),
    .req_write       (pass_req_write),
    .req_address     (pass_req_address),
    .req_data        (pass_req_data),
    .rsp_valid       (pass_rsp_valid),
    .rsp_data        (pass_rsp_data),
    .vband_valid     (vband_valid),
    .vband_index     (vband_index),
    .hctx_valid      (hctx_valid),
    .hctx_ready      (hctx_ready),
    .hctx            (hctx),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_band    (release_band)
  );

  // Ports 0 and 4 of the crossbar; the others stay idle
  always_comb begin
    req_valid   = '0;
    req_write   = '0;
    req_address = '0;
    req_data    = '0;
    for (int i = 0; i < 2; i++) begin
      req_valid[4*i]                                   = pass_req_valid[i];
      req_write[4*i]                                   = pass_req_write[i];
      req_address[BANK_ADDR*4*i +: BANK_ADDR]          = pass_req_address[BANK_ADDR*i +: BANK_ADDR];
      req_data[BEAT_WIDTH*4*i +: BEAT_WIDTH]           = pass_req_data[BEAT_WIDTH*i +: BEAT_WIDTH];
      pass_rsp_valid[i]                                = rsp_valid[4*i];
      pass_rsp_data[BEAT_WIDTH*i +: BEAT_WIDTH]        = rsp_data[BEAT_WIDTH*4*i +: BEAT_WIDTH];
    end
  end

  dbf_xbar u_xbar (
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
    .latency_clear (1'b0),
    .worst_latency (worst_latency)
  );

  always #5 clk = ~clk;

  // Working-store word of one bank, read from the macro model
  function automatic logic [BEAT_WIDTH-1:0] store_word(input int bank, input int address);
    case (bank)
      0:       return u_xbar.gen_bank[0].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      1:       return u_xbar.gen_bank[1].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      2:       return u_xbar.gen_bank[2].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      3:       return u_xbar.gen_bank[3].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      4:       return u_xbar.gen_bank[4].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      5:       return u_xbar.gen_bank[5].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      6:       return u_xbar.gen_bank[6].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
      default: return u_xbar.gen_bank[7].u_bank.u_sram.memory[address][BEAT_WIDTH-1:0];
    endcase
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [BEAT_WIDTH-1:0]        beats      [MAX_BEATS];
  logic [BEAT_WIDTH-1:0]        expected   [MAX_BEATS];
  logic [EDGE_RECORD_WIDTH-1:0] records    [MAX_RECORDS];
  logic [31:0]                  contexts   [MAX_CTUS];
  logic [31:0]                  sizes      [3];
  int                           ctu_base   [MAX_CTUS];

  int beat_count;
  int record_count;
  int ctu_count;

  // Stimulus settings, in percent
  int beat_gaps;
  int record_gaps;
  int hctx_gaps;
  int release_delay;
  int reset_at;
  int timeout;

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct {
    int     ctu;
    int     band;
    longint due;
  } final_band_t;

  longint      now;
  int          passed;
  int          failed;
  int          beat_index;
  int          record_index;
  int          ctx_index;
  int          hctx_index;
  int          report_ctu;
  int          report_band;
  int          bands_checked;
  final_band_t finals [$];
  longint      ctu_start   [MAX_CTUS];
  longint      stall_cycles;
  longint      writes;
  longint      reads;
  bit          resetting;
  bit          reset_done;
  int          reset_cycles_left;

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

  function automatic ctu_context_t context_of(input int ctu);
    return ctu_context_t'(contexts[ctu]);
  endfunction

  function automatic bit full_ctu(input int ctu);
    return context_of(ctu).groups == 5'd16 && context_of(ctu).rows == 7'd64;
  endfunction

  function automatic int bands_of(input int ctu);
    return int'(context_of(ctu).rows) / 4;
  endfunction

  // Compare one band of one CTU in its slot with the model
  function automatic void check_band(input int ctu, input int band);
    ctu_context_t info;
    int           groups;
    int           row;
    int           bank;
    int           address;
    int           index;
    logic [BEAT_WIDTH-1:0] word;

    info = context_of(ctu);
    groups  = int'(info.groups);
    for (int group = 0; group < groups; group++) begin
      for (int r = 0; r < 4; r++) begin
        row     = 4 * band + r;
        bank    = (((row >> 2) ^ group) & 1) * 4 + (row & 3);
        address = ((ctu & 1) << 7) | ((row >> 3) << 4) | group;
        index   = ctu_base[ctu] + (band * groups + group) * 4 + r;
        word    = store_word(bank, address);
        check(word == expected[index],
              $sformatf("CTU %0d (column %0d) row %0d group %0d: %h, expected %h",
                        ctu, info.ctu_x, row, group, word, expected[index]));
      end
    end
    bands_checked++;
  endfunction

  // Stream positions back to the start, for a reset in mid-run
  function automatic void restart();
    writes       = 0;
    reads        = 0;
    beat_index   = 0;
    record_index = 0;
    ctx_index    = 0;
    hctx_index   = 0;
    report_ctu   = 0;
    report_band  = 0;
    finals.delete();
  endfunction

  // ==========================================================================
  // Stimulus and checks, once per clock edge
  // ==========================================================================

  always @(posedge clk) begin
    ctu_context_t info;
    final_band_t  band_final;
    bit           next_reset;
    bit           release_now;

    now++;
    release_now = 1'b0;

    if (rst_n && !resetting) begin
      // Working-store requests held in the cycle now ending
      for (int i = 0; i < 2; i++) begin
        if (pass_req_valid[i]) begin
          if (pass_req_write[i]) begin
            writes++;
          end else begin
            reads++;
          end
        end
      end

      // Input handshakes of the cycle now ending
      if (pix_in_valid && pix_in_ready) begin
        for (int k = 0; k < ctu_count; k++) begin
          if (ctu_base[k] == beat_index) begin
            ctu_start[k] = now;
          end
        end
        beat_index++;
      end else if (pix_in_valid) begin
        stall_cycles++;
      end
      if (vrec_valid && vrec_ready) begin
        record_index++;
      end
      if (ctx_valid && ctx_ready) begin
        ctx_index++;
      end

      // Contexts to the horizontal pass, in order
      if (hctx_valid && hctx_ready) begin
        check(hctx_index < ctu_count && hctx == context_of(hctx_index),
              $sformatf("hctx %0d is %h", hctx_index, hctx));
        hctx_index++;
      end

      // Band reports: the band of this CTU, and the previous CTU's band,
      // which the left edge has now changed, are final
      if (vband_valid) begin
        info = context_of(report_ctu);
        check(report_ctu < ctu_count && int'(vband_index) == report_band,
              $sformatf("band report %0d, expected %0d of CTU %0d", vband_index, report_band, report_ctu));
        check(hctx_index > report_ctu,
              $sformatf("band report of CTU %0d before its context", report_ctu));
        if (!info.first_in_row) begin
          finals.push_back('{ctu: report_ctu - 1, band: report_band,
                             due: now + WRITE_DELAY + longint'($urandom_range(release_delay))});
        end
        if (info.last_in_row) begin
          finals.push_back('{ctu: report_ctu, band: report_band,
                             due: now + WRITE_DELAY + longint'($urandom_range(release_delay))});
        end
        report_band++;
        if (report_band == bands_of(report_ctu)) begin
          report_band = 0;
          report_ctu++;
        end
      end

      // Check and release one final band a cycle
      if (finals.size() > 0 && finals[0].due <= now) begin
        band_final = finals.pop_front();
        check_band(band_final.ctu, band_final.band);
        release_now = 1'b1;
        release_slot <= 1'(band_final.ctu & 1);
        release_band <= 4'(band_final.band);
      end
    end

    // One reset in mid-run, then the streams start again
    next_reset = 1'b0;
    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      next_reset = 1'b1;
    end else if (!reset_done && reset_at > 0 && now == longint'(reset_at)) begin
      reset_done        = 1'b1;
      reset_cycles_left = 3 + int'($urandom_range(5));
      next_reset        = 1'b1;
      $display("reset at cycle %0d, after %0d beats and %0d band reports", now, beat_index, bands_checked);
    end
    if (next_reset) begin
      restart();
    end
    resetting = next_reset;

    rst_n         <= !next_reset;
    release_valid <= release_now;
    scan_en       <= 1'b0;

    // Stream valids; a raised valid stays until its transfer
    if (next_reset) begin
      pix_in_valid <= 1'b0;
      vrec_valid   <= 1'b0;
      ctx_valid    <= 1'b0;
      hctx_ready   <= 1'b0;
    end else begin
      if (!pix_in_valid || pix_in_ready || !rst_n) begin
        pix_in_valid <= (beat_index < beat_count) && ($urandom_range(99) >= beat_gaps);
      end
      pix_in_data <= beats[beat_index];
      if (!vrec_valid || vrec_ready || !rst_n) begin
        vrec_valid <= (record_index < record_count) && ($urandom_range(99) >= record_gaps);
      end
      vrec <= edge_record_t'(records[record_index]);
      ctx_valid  <= (ctx_index < ctu_count);
      ctx        <= ctu_context_t'(contexts[ctx_index]);
      hctx_ready <= ($urandom_range(99) >= hctx_gaps);
    end
  end

  // ==========================================================================
  // Start and summary
  // ==========================================================================

  initial begin
    string  data_dir;
    longint cycles;
    longint worst;
    longint full_ctus;
    longint left_words;

    if (!$value$plusargs("data=%s", data_dir)) begin
      $fatal(1, "no +data= directory");
    end
    if (!$value$plusargs("beat_gaps=%d", beat_gaps)) beat_gaps = 0;
    if (!$value$plusargs("record_gaps=%d", record_gaps)) record_gaps = 0;
    if (!$value$plusargs("hctx_gaps=%d", hctx_gaps)) hctx_gaps = 0;
    if (!$value$plusargs("release_delay=%d", release_delay)) release_delay = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 400000;

    $readmemh({data_dir, "/sizes.hex"}, sizes);
    beat_count   = int'(sizes[0]);
    record_count = int'(sizes[1]);
    ctu_count    = int'(sizes[2]);
    if (beat_count > MAX_BEATS || record_count > MAX_RECORDS || ctu_count > MAX_CTUS) begin
      $fatal(1, "case larger than the testbench arrays");
    end
    $readmemh({data_dir, "/beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({data_dir, "/expected.hex"}, expected, 0, beat_count - 1);
    $readmemh({data_dir, "/records.hex"}, records, 0, record_count - 1);
    $readmemh({data_dir, "/contexts.hex"}, contexts, 0, ctu_count - 1);
    ctu_base[0] = 0;
    for (int k = 1; k < ctu_count; k++) begin
      ctu_base[k] = ctu_base[k-1] + int'(context_of(k-1).groups) * int'(context_of(k-1).rows);
    end

    now               = 0;
    passed            = 0;
    failed            = 0;
    bands_checked     = 0;
    stall_cycles      = 0;
    reset_done        = 1'b0;
    reset_cycles_left = 4;
    resetting         = 1'b1;
    restart();
    rst_n         = 1'b0;
    scan_en       = 1'b0;
    pix_in_valid  = 1'b0;
    pix_in_data   = '0;
    vrec_valid    = 1'b0;
    vrec          = '0;
    ctx_valid     = 1'b0;
    ctx           = '0;
    hctx_ready    = 1'b0;
    release_valid = 1'b0;
    release_slot  = 1'b0;
    release_band  = '0;

    // Run until every band has been checked
    while (!(report_ctu == ctu_count && finals.size() == 0) && now < longint'(timeout)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    #1;

    check(report_ctu == ctu_count, $sformatf("%0d of %0d CTUs reported by cycle %0d", report_ctu, ctu_count, now));
    check(beat_index == beat_count, $sformatf("%0d of %0d beats taken", beat_index, beat_count));
    check(record_index == record_count, $sformatf("%0d of %0d records taken", record_index, record_count));
    check(hctx_index == ctu_count, $sformatf("%0d of %0d contexts passed on", hctx_index, ctu_count));
    check(worst_latency == 4'd4, $sformatf("worst bank latency %0d", worst_latency));

    // One write per beat, and one read and one write per left-edge word
    left_words = 0;
    for (int k = 0; k < ctu_count; k++) begin
      if (!context_of(k).first_in_row) begin
        left_words += 2 * longint'(context_of(k).rows);
      end
    end
    check(writes == longint'(beat_count) + left_words,
          $sformatf("%0d writes, expected %0d", writes, longint'(beat_count) + left_words));
    check(reads == left_words, $sformatf("%0d reads, expected %0d", reads, left_words));
    $display("working store: %0d writes, %0d reads", writes, reads);

    // Cycles between the first beats of consecutive CTUs, for full CTUs;
    // steady state leaves out the first CTU and any CTU after a partial one
    worst     = 0;
    full_ctus = 0;
    cycles    = 0;
    for (int k = 0; k + 1 < ctu_count; k++) begin
      if (full_ctu(k)) begin
        full_ctus++;
        cycles += ctu_start[k+1] - ctu_start[k];
        if (k > 0 && full_ctu(k - 1) && ctu_start[k+1] - ctu_start[k] > worst) begin
          worst = ctu_start[k+1] - ctu_start[k];
        end
      end
    end
    if ($test$plusargs("verbose")) begin
      for (int k = 0; k + 1 < ctu_count; k++) begin
        $display("CTU %0d (column %0d) %0dx%0d: %0d cycles", k, context_of(k).ctu_x,
                 4 * int'(context_of(k).groups), int'(context_of(k).rows), ctu_start[k+1] - ctu_start[k]);
      end
    end
    if (full_ctus > 0) begin
      $display("full CTUs %0d, %0d cycles each on average", full_ctus, cycles / full_ctus);
    end
    if (worst > 0) begin
      $display("steady CTU cycles %0d", worst);
    end
    $display("beats %0d in %0d cycles, input stalled %0d cycles, bands checked %0d",
             beat_count, ctu_start[ctu_count-1] - ctu_start[0], stall_cycles, bands_checked);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "vertical pass testbench failed");
    end
    $finish;
  end

endmodule
