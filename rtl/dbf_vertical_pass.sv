// ---------------------------------------------------------------------------
// dbf_vertical_pass.sv : vertical-edge filtering into the working store
// ---------------------------------------------------------------------------

module dbf_vertical_pass
  import dbf_pkg::*;
#(
  parameter int CHROMA_LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Beats from the sample input
  input  logic                    beat_valid,
  output logic                    beat_ready,
  input  logic [BEAT_WIDTH-1:0]   beat_data,
  input  logic                    beat_ctu_first,
  input  logic                    beat_band_first,
  input  ctu_context_t            beat_ctx,

  // Vertical edge records
  input  logic                    vrec_valid,
  output logic                    vrec_ready,
  input  edge_record_t            vrec,

  // Crossbar ports 0 and 4
  input  logic [2:0]              rotation,
  output logic [1:0]              req_valid,
  output logic [1:0]              req_write,
  output logic [2*BANK_ADDR-1:0]  req_address,
  output logic [2*BEAT_WIDTH-1:0] req_data,
  input  logic [1:0]              rsp_valid,
  input  logic [2*BEAT_WIDTH-1:0] rsp_data,

  // Progress to the horizontal pass
  output logic                    vband_valid,
  output logic [3:0]              vband_index,
  output logic                    hctx_valid,
  input  logic                    hctx_ready,
  output ctu_context_t            hctx,

  // Slot release from the sample output
  input  logic                    release_valid,
  input  logic                    release_slot,
  input  logic [3:0]              release_band
);

  // The vertical pass has work for two chroma lanes at most: Cb and Cr of
  // every chroma edge line keep two lanes busy in 4:4:4
  localparam int LANES = (CHROMA_LANES >= 2) ? 2 : 1;

  // Lane latencies, input valid to output valid. They must equal LATENCY in
  // the lane modules; the checks at the end stop a simulation that differs.
  localparam int LUMA_LATENCY   = 6;
  localparam int CHROMA_LATENCY = 3;
  localparam int LINE_LATENCY   = (LUMA_LATENCY > CHROMA_LATENCY) ? LUMA_LATENCY : CHROMA_LATENCY;

  // A step starts when the rotation is at this phase, so that the line of
  // row r leaves the lanes just as the rotation offers the banks of row r
  localparam int START_PHASE    = (4 - (LINE_LATENCY + 2) % 4) % 4;

  typedef struct packed {
    logic [79:0] fresh_chroma;
    logic        format_422;
    logic        luma_enable;
    logic [2:0]  len_p;
    logic [2:0]  len_q;
    logic        prev_last_band;
    logic [3:0]  prev_group;
    logic        prev_parity;
    logic        prev_slot;
    logic [3:0]  prev_band;
    logic        slot;
    logic [3:0]  band;
    logic        left_ok;
    logic        last_step;
    logic [3:0]  step;
    logic        flush_prev;
    logic        flush;
    logic        band_start;
    logic [1:0]  row;
  } line_tag_t;

  typedef struct packed {
    logic       cr;
    logic [1:0] row;
  } chroma_tag_t;

  localparam int LINE_TAG_WIDTH   = $bits(line_tag_t);
  localparam int CHROMA_TAG_WIDTH = $bits(chroma_tag_t);

  typedef struct packed {
    logic       enable;
    logic       long_p;
    logic       long_q;
    logic [8:0] beta;
    logic [8:0] tc;
    logic       no_p;
    logic       no_q;
  } chroma_edge_t;

  // ==========================================================================
  // CTU contexts: the CTU at the issue side first, the CTU at the input next
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  ctu_context_t head_ctx;
  // verilator lint_on UNUSEDSIGNAL
  logic         head_slot;
  logic         head_valid;
  ctu_context_t tail_ctx;
  logic         tail_slot;
  logic         tail_valid;
  logic         head_pop;
  logic         ctx_push;

  logic         new_slot;
  logic         input_slot;
  logic [3:0]   input_band;
  logic [1:0]   ctu_open;

  logic         head_clk;
  logic         tail_clk;

  dbf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_pop | (ctx_push & !head_valid) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  dbf_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    ((ctx_push & head_valid & !head_pop) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  // A new CTU enters only while the tail is free
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_slot <= 1'b0;
    end else if (head_pop && tail_valid) begin
      head_slot <= tail_slot;
    end else begin
      head_slot <= new_slot;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail_slot <= 1'b0;
    end else begin
      tail_slot <= new_slot;
    end
  end

  // Contexts without reset, since every use waits for head_valid or tail_valid
  always_ff @(posedge head_clk) begin
    if (head_pop && tail_valid) begin
      head_ctx <= tail_ctx;
    end else begin
      head_ctx <= beat_ctx;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_ctx <= beat_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_pop) begin
        head_valid <= tail_valid | ctx_push;
        tail_valid <= 1'b0;
      end else if (ctx_push) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end
  end

  // ==========================================================================
  // Beat input
  // ==========================================================================

  logic [31:0]      owner;
  logic             window_can_write;
  logic             accept;
  logic [3:0]       beat_band;
  logic             beat_slot;
  logic             ctu_ok;
  logic             band_ok;

  // hctx register and whether the horizontal pass has taken each CTU's context
  logic             hctx_slot;
  logic [1:0]       hctx_taken;

  assign beat_band  = beat_ctu_first ? 4'd0 : input_band + 4'd1;
  assign beat_slot  = beat_ctu_first ? new_slot : input_slot;
  assign ctu_ok     = !beat_ctu_first | (!tail_valid & !ctu_open[new_slot] & !hctx_valid);
  assign band_ok    = !beat_band_first | !owner[{beat_slot, beat_band}];
  assign beat_ready = rst_n & window_can_write & ctu_ok & band_ok;
  assign accept     = beat_valid & beat_ready;
  assign ctx_push   = accept & beat_ctu_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_slot   <= 1'b0;
      input_slot <= 1'b0;
      input_band <= '0;
    end else if (accept && beat_band_first) begin
      input_band <= beat_band;
      if (beat_ctu_first) begin
        new_slot   <= !new_slot;
        input_slot <= new_slot;
      end
    end
  end

  // ==========================================================================
  // Edge records
  // ==========================================================================

  edge_record_t record;
  logic         record_valid;
  logic         record_take;
  logic         record_clk;

  assign vrec_ready = rst_n & (!record_valid | record_take);

  dbf_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (vrec_valid & vrec_ready),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= vrec;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= (vrec_valid & vrec_ready) | (record_valid & !record_take);
    end
  end

  // ==========================================================================
  // Step issue
  // ==========================================================================

  // Lines leaving the lanes, aligned
  logic        event_valid;
  logic [159:0] event_luma;
  line_tag_t   event_tag;

  // Position of the next step in the head CTU, and the parity of the next
  // band to start, which tags its report
  logic [3:0]  next_step;
  logic [3:0]  next_band;
  logic        band_parity;
  logic [1:0]  bands_open;

  // Last two groups of the band whose last step has issued, written with the
  // next line that leaves the lanes
  logic        flush_pending;
  logic [3:0]  pending_band;
  logic        pending_slot;
  logic        pending_parity;
  logic [3:0]  pending_group;
  logic        pending_last_band;

  // Step being issued
  logic        issuing;
  logic [1:0]  line;
  logic        step_band_start;
  logic        step_flush;
  logic        step_flush_prev;
  logic [3:0]  step_index;
  logic        step_last;
  logic [3:0]  step_band;
  logic        step_slot;
  logic        step_first_in_row;
  logic        step_format_422;
  // verilator lint_off UNUSEDSIGNAL
  edge_record_t step_record;
  // verilator lint_on UNUSEDSIGNAL
  chroma_edge_t deferred_cr;

  logic        left_ready;
  logic        reads_done;
  logic        window_next_valid;
  logic [2:0]  staging_rows;
  logic        step_last_next;
  logic        band_last_next;
  logic        step_ready;
  logic        free_next;
  logic        start_step;
  logic        start_flush;
  logic        shift_step;
  logic        shift_band;
  logic        shift_fill;
  logic        read_start;
  logic        read_slot;
  logic [3:0]  read_band;
  logic        read_needed;
  logic        report;

  assign step_last_next = ({1'b0, next_step} == head_ctx.groups - 5'd1);
  assign band_last_next = ({1'b0, next_band} == head_ctx.rows[6:2] - 5'd1);

  // Group s+1 must be in the staging group, except after the last group of
  // a band; a band start also needs groups 0 and 1 and the left groups
  always_comb begin
    if (next_step == 4'd0) begin
      step_ready = window_next_valid & (staging_rows == 3'd4)
                 & (head_ctx.first_in_row | left_ready) & (bands_open != 2'd2);
    end else if (step_last_next) begin
      step_ready = (staging_rows == 3'd4) | (staging_rows == 3'd0);
    end else begin
      step_ready = (staging_rows == 3'd4);
    end
    step_ready = step_ready & head_valid & record_valid;
  end

  assign free_next   = (!issuing | (line == 2'd3)) & (rotation[1:0] == 2'(START_PHASE));
  assign start_step  = free_next & step_ready;
  assign start_flush = free_next & !step_ready & flush_pending;
  assign shift_band  = start_step & (next_step == 4'd0);
  assign shift_step  = start_step & (next_step != 4'd0);
  assign shift_fill  = !start_step & !window_next_valid & (staging_rows == 3'd4);
  assign record_take = start_step;
  assign head_pop    = start_step & step_last_next & band_last_next;

  // Left groups of the band after this one, read while this band runs
  always_comb begin
    if (band_last_next) begin
      read_needed = !head_ctx.last_in_row;
      read_slot   = head_slot;
      read_band   = 4'd0;
    end else begin
      read_needed = !head_ctx.first_in_row;
      read_slot   = !head_slot;
      read_band   = next_band + 4'd1;
    end
  end

  // The left groups of the next band may be among the last groups of a band
  // still on their way to the store (two-band CTUs), and a band start takes
  // the chroma of its first left group from the left buffer, so the reads
  // wait until the lines of every band start and flush have left the lanes
  logic       read_request;
  logic       request_slot;
  logic [3:0] request_band;
  logic [1:0] retires_open;
  logic       retire_issue;
  logic       retire_done;
  logic       band_emitted;

  assign retire_issue = start_flush | shift_band;
  assign retire_done  = event_valid & (event_tag.band_start | event_tag.flush) & (event_tag.row == 2'd3);
  assign read_start   = read_request & (retires_open == 2'd0);
  assign left_ready   = reads_done & !read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      request_slot <= 1'b0;
      request_band <= '0;
      retires_open <= '0;
    end else begin
      retires_open <= retires_open + {1'b0, retire_issue} - {1'b0, retire_done};
      if (shift_band && read_needed) begin
        read_request <= 1'b1;
        request_slot <= read_slot;
        request_band <= read_band;
      end else if (read_start) begin
        read_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_step         <= '0;
      next_band         <= '0;
      band_parity       <= 1'b0;
      flush_pending     <= 1'b0;
      pending_band      <= '0;
      pending_slot      <= 1'b0;
      pending_parity    <= 1'b0;
      pending_group     <= '0;
      pending_last_band <= 1'b0;
      issuing           <= 1'b0;
      line              <= '0;
      step_band_start   <= 1'b0;
      step_flush        <= 1'b0;
      step_flush_prev   <= 1'b0;
      step_index        <= '0;
      step_last         <= 1'b0;
      step_band         <= '0;
      step_slot         <= 1'b0;
      step_first_in_row <= 1'b0;
      step_format_422   <= 1'b0;
    end else begin
      line <= line + 2'd1;
      if (issuing && line == 2'd3) begin
        issuing <= 1'b0;
      end
      if (free_next) begin
        issuing <= start_step | start_flush;
        line    <= '0;
      end

      if (start_step) begin
        step_band_start   <= (next_step == 4'd0);
        step_flush        <= 1'b0;
        step_flush_prev   <= (next_step == 4'd0) & flush_pending;
        step_index        <= next_step;
        step_last         <= step_last_next;
        step_band         <= next_band;
        step_slot         <= head_slot;
        step_first_in_row <= head_ctx.first_in_row;
        step_format_422   <= head_ctx.format_422;

        if (next_step == 4'd0) begin
          band_parity   <= !band_parity;
          flush_pending <= 1'b0;
        end

        if (step_last_next) begin
          next_step         <= '0;
          next_band         <= band_last_next ? 4'd0 : next_band + 4'd1;
          flush_pending     <= 1'b1;
          pending_band      <= next_band;
          pending_slot      <= head_slot;
          pending_parity    <= !band_parity;
          pending_group     <= next_step - 4'd1;
          pending_last_band <= band_last_next;
        end else begin
          next_step <= next_step + 4'd1;
        end
      end else if (start_flush) begin
        step_band_start <= 1'b0;
        step_flush      <= 1'b1;
        step_flush_prev <= 1'b1;
        flush_pending   <= 1'b0;
      end
    end
  end

  // Record of the step, and the Cr half of the step before for a single lane
  logic step_record_clk;

  dbf_clock_gate u_step_record_gate (
    .clk       (clk),
    .enable    (start_step),
    .scan_en   (scan_en),
    .gated_clk (step_record_clk)
  );

  always_ff @(posedge step_record_clk) begin
    step_record        <= record;
    deferred_cr.enable <= step_record.cr_enable;
    deferred_cr.long_p <= step_record.cr_long_p;
    deferred_cr.long_q <= step_record.cr_long_q;
    deferred_cr.beta   <= step_record.cr_beta;
    deferred_cr.tc     <= step_record.cr_tc;
    deferred_cr.no_p   <= step_record.cr_no_p;
    deferred_cr.no_q   <= step_record.cr_no_q;
  end

  // Bands issued and not yet reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bands_open <= '0;
    end else begin
      bands_open <= bands_open + {1'b0, shift_band} - {1'b0, report};
    end
  end

  // ==========================================================================
  // Sample window
  // ==========================================================================

  logic [16*BEAT_WIDTH-1:0]        window;
  logic [79:0]                     older_cr;
  logic [3:0][79:0]                left_chroma;
  logic                            left_write;
  logic                            left_group;
  logic [1:0]                      left_row;
  logic [BEAT_WIDTH-1:0]           left_data;

  dbf_vertical_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (accept),
    .write_data   (beat_data),
    .can_write    (window_can_write),
    .shift_step   (shift_step),
    .shift_band   (shift_band),
    .shift_fill   (shift_fill),
    .staging_rows (staging_rows),
    .next_valid   (window_next_valid),
    .left_write   (left_write),
    .left_group   (left_group),
    .left_row     (left_row),
    .left_data    (left_data),
    .window       (window),
    .left_chroma  (left_chroma)
  );

  // A single chroma lane takes the Cr lines of a 4:2:2 edge one step late,
  // when group s-3 has left the window, so its Cr (pixels 0 and 2) is kept
  if (LANES == 1) begin : gen_older_cr
    logic older_clk;

    dbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift_step | shift_band),
      .scan_en   (scan_en),
      .gated_clk (older_clk)
    );

    always_ff @(posedge older_clk) begin
      for (int r = 0; r < 4; r++) begin
        older_cr[20*r +: 20] <= {window[BEAT_WIDTH*r + 80 +: 10], window[BEAT_WIDTH*r + 20 +: 10]};
      end
    end
  end else begin : gen_no_older_cr
    assign older_cr = '0;
  end

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

  // One row of the four window groups, group g at bits BEAT_WIDTH*g
  function automatic logic [4*BEAT_WIDTH-1:0] row_of(input logic [16*BEAT_WIDTH-1:0] groups,
                                                     input logic [1:0] row);
    logic [4*BEAT_WIDTH-1:0] beats;
    beats = '0;
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r < 4; r++) begin
        if (row == 2'(r)) begin
          beats[BEAT_WIDTH*g +: BEAT_WIDTH] = groups[BEAT_WIDTH*(4*g + r) +: BEAT_WIDTH];
        end
      end
    end
    return beats;
  endfunction

  // Luma line: p7 at sample 0 from group s-2, q7 at sample 15
  function automatic logic [159:0] luma_line(input logic [4*BEAT_WIDTH-1:0] beats);
    logic [159:0] samples;
    for (int i = 0; i < 16; i++) begin
      samples[10*i +: 10] = beats[BEAT_WIDTH*(i/4) + 30*(i%4) +: 10];
    end
    return samples;
  endfunction

  // Chroma line for an edge at group s (shifted back by one group for a
  // deferred Cr line, which in 4:2:2 starts with the Cr kept from group s-3):
  // p3 at sample 0
  function automatic logic [79:0] chroma_line(input logic [4*BEAT_WIDTH-1:0] beats,
                                              input logic [19:0] older, input logic format_422,
                                              input logic cr, input logic deferred);
    logic [79:0] samples;
    logic [9:0]  wide_cb;
    logic [9:0]  wide_cr;
    logic [9:0]  narrow_cb;
    logic [9:0]  narrow_cr;
    for (int i = 0; i < 8; i++) begin
      if (deferred) begin
        wide_cb = beats[BEAT_WIDTH*(i/4) + 30*(i%4) + 10 +: 10];
        wide_cr = beats[BEAT_WIDTH*(i/4) + 30*(i%4) + 20 +: 10];
        if (i < 2) begin
          narrow_cb = older[10*(i%2) +: 10];
          narrow_cr = older[10*(i%2) +: 10];
        end else begin
          narrow_cb = beats[BEAT_WIDTH*(i/2 - 1) + 60*(i%2) + 10 +: 10];
          narrow_cr = beats[BEAT_WIDTH*(i/2 - 1) + 60*(i%2) + 20 +: 10];
        end
      end else begin
        wide_cb   = beats[BEAT_WIDTH*(i/4 + 1) + 30*(i%4) + 10 +: 10];
        wide_cr   = beats[BEAT_WIDTH*(i/4 + 1) + 30*(i%4) + 20 +: 10];
        narrow_cb = beats[BEAT_WIDTH*(i/2) + 60*(i%2) + 10 +: 10];
        narrow_cr = beats[BEAT_WIDTH*(i/2) + 60*(i%2) + 20 +: 10];
      end
      if (format_422) begin
        samples[10*i +: 10] = cr ? narrow_cr : narrow_cb;
      end else begin
        samples[10*i +: 10] = cr ? wide_cr : wide_cb;
      end
    end
    return samples;
  endfunction

  function automatic logic [79:0] chroma_of(input logic [BEAT_WIDTH-1:0] beat);
    logic [79:0] chroma;
    for (int k = 0; k < 4; k++) begin
      chroma[20*k +: 20] = beat[30*k + 10 +: 20];
    end
    return chroma;
  endfunction

  logic      edge_step;
  // verilator lint_off UNUSEDSIGNAL
  logic      deferred_step;
  // verilator lint_on UNUSEDSIGNAL
  logic      left_edge_off;
  line_tag_t line_tag;

  // Chroma edges fall on every second unit column in 4:4:4 and every fourth
  // in 4:2:2; a single lane takes the Cr lines one step later
  assign edge_step     = !step_flush & (step_format_422 ? (step_index[1:0] == 2'd0) : !step_index[0]);
  assign deferred_step = (LANES == 1) & !step_flush
                       & (step_format_422 ? (step_index[1:0] == 2'd1) : step_index[0]);
  assign left_edge_off = step_first_in_row & (step_index == 4'd0);

  // Rows of the window: the line, and lines 0 and 3 for the decisions
  logic [4*BEAT_WIDTH-1:0] line_beats;
  logic [4*BEAT_WIDTH-1:0] first_beats;
  logic [4*BEAT_WIDTH-1:0] last_beats;
  logic [19:0]             line_older;

  assign line_beats  = row_of(window, line);
  assign first_beats = row_of(window, 2'd0);
  assign last_beats  = row_of(window, 2'd3);

  always_comb begin
    line_older = '0;
    for (int r = 0; r < 4; r++) begin
      if (line == 2'(r)) begin
        line_older = older_cr[20*r +: 20];
      end
    end
  end

  always_comb begin
    line_tag.fresh_chroma   = chroma_of(line_beats[3*BEAT_WIDTH +: BEAT_WIDTH]);
    line_tag.format_422     = step_format_422;
    line_tag.luma_enable    = !step_flush & step_record.y_enable & !left_edge_off;
    line_tag.len_p          = step_record.y_len_p;
    line_tag.len_q          = step_record.y_len_q;
    line_tag.prev_last_band = pending_last_band;
    line_tag.prev_group     = pending_group;
    line_tag.prev_parity    = pending_parity;
    line_tag.prev_slot      = pending_slot;
    line_tag.prev_band      = pending_band;
    line_tag.slot           = step_slot;
    line_tag.band           = step_band;
    line_tag.left_ok        = !step_first_in_row;
    line_tag.last_step      = step_last;
    line_tag.step           = step_index;
    line_tag.flush_prev     = step_flush_prev;
    line_tag.flush          = step_flush;
    line_tag.band_start     = step_band_start;
    line_tag.row            = line;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                      luma_out_valid;
  logic [159:0]              luma_out_line;
  logic [LINE_TAG_WIDTH-1:0] luma_out_tag;

  dbf_luma_lane #(
    .TAG_WIDTH (LINE_TAG_WIDTH)
  ) u_luma_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issuing),
    .in_line   (luma_line(line_beats)),
    .in_first  (luma_line(first_beats)),
    .in_last   (luma_line(last_beats)),
    .in_enable (line_tag.luma_enable),
    .in_len_p  (step_record.y_len_p),
    .in_len_q  (step_record.y_len_q),
    .in_beta   (step_record.y_beta),
    .in_tc     (step_record.y_tc),
    .in_no_p   (step_record.y_no_p),
    .in_no_q   (step_record.y_no_q),
    .in_tag    (line_tag),
    .out_valid (luma_out_valid),
    .out_line  (luma_out_line),
    .out_tag   (luma_out_tag)
  );

  logic [LANES-1:0]                       chroma_out_valid;
  logic [LANES-1:0][79:0]                 chroma_out_line;
  logic [LANES-1:0][CHROMA_TAG_WIDTH-1:0] chroma_out_tag;

  for (genvar c = 0; c < LANES; c++) begin : gen_chroma_lane
    logic         lane_cr;
    logic         lane_deferred;
    logic         lane_valid;
    chroma_edge_t lane_edge;
    chroma_tag_t  lane_tag;

    if (LANES == 2) begin : gen_plane
      assign lane_cr       = (c == 1);
      assign lane_deferred = 1'b0;
      assign lane_valid    = issuing & edge_step;
    end else begin : gen_shared
      assign lane_cr       = deferred_step;
      assign lane_deferred = deferred_step;
      assign lane_valid    = issuing & (edge_step | deferred_step);
    end

    always_comb begin
      if (lane_deferred) begin
        lane_edge        = deferred_cr;
        lane_edge.enable = deferred_cr.enable & !(step_first_in_row & (step_index == 4'd1));
      end else if (lane_cr) begin
        lane_edge.enable = step_record.cr_enable & !left_edge_off;
        lane_edge.long_p = step_record.cr_long_p;
        lane_edge.long_q = step_record.cr_long_q;
        lane_edge.beta   = step_record.cr_beta;
        lane_edge.tc     = step_record.cr_tc;
        lane_edge.no_p   = step_record.cr_no_p;
        lane_edge.no_q   = step_record.cr_no_q;
      end else begin
        lane_edge.enable = step_record.cb_enable & !left_edge_off;
        lane_edge.long_p = step_record.cb_long_p;
        lane_edge.long_q = step_record.cb_long_q;
        lane_edge.beta   = step_record.cb_beta;
        lane_edge.tc     = step_record.cb_tc;
        lane_edge.no_p   = step_record.cb_no_p;
        lane_edge.no_q   = step_record.cb_no_q;
      end
    end

    assign lane_tag.cr  = lane_cr;
    assign lane_tag.row = line;

    dbf_chroma_lane #(
      .TAG_WIDTH (CHROMA_TAG_WIDTH)
    ) u_chroma_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (lane_valid),
      .in_line         (chroma_line(line_beats, line_older, step_format_422, lane_cr, lane_deferred)),
      .in_first        (chroma_line(first_beats, older_cr[19:0], step_format_422, lane_cr, lane_deferred)),
      .in_last         (chroma_line(last_beats, older_cr[79:60], step_format_422, lane_cr, lane_deferred)),
      .in_enable       (lane_edge.enable),
      .in_long_p       (lane_edge.long_p),
      .in_long_q       (lane_edge.long_q),
      .in_ctb_boundary (1'b0),
      .in_beta         (lane_edge.beta),
      .in_tc           (lane_edge.tc),
      .in_no_p         (lane_edge.no_p),
      .in_no_q         (lane_edge.no_q),
      .in_tag          (lane_tag),
      .out_valid       (chroma_out_valid[c]),
      .out_line        (chroma_out_line[c]),
      .out_tag         (chroma_out_tag[c])
    );
  end

  // ==========================================================================
  // Lane outputs, aligned
  // ==========================================================================

  dbf_vertical_delay #(
    .WIDTH (160 + LINE_TAG_WIDTH),
    .DEPTH (LINE_LATENCY - LUMA_LATENCY)
  ) u_luma_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (luma_out_valid),
    .in_data   ({luma_out_line, luma_out_tag}),
    .out_valid (event_valid),
    .out_data  ({event_luma, event_tag})
  );

  logic        cb_valid;
  logic        cb_deferred;
  logic [79:0] cb_line;
  logic        cr_valid;
  logic        cr_deferred;
  logic [79:0] cr_line;

  logic [LANES-1:0]       aligned_valid;
  logic [LANES-1:0][79:0] aligned_line;
  chroma_tag_t [LANES-1:0] aligned_tag;

  // Fields are read from a copy of each tag, because Icarus reads a field of
  // an element of a one-element struct array as unknown
  for (genvar c = 0; c < LANES; c++) begin : gen_chroma_delay
    // verilator lint_off UNUSEDSIGNAL
    chroma_tag_t tag;
    // verilator lint_on UNUSEDSIGNAL

    dbf_vertical_delay #(
      .WIDTH (80 + CHROMA_TAG_WIDTH),
      .DEPTH (LINE_LATENCY - CHROMA_LATENCY)
    ) u_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (chroma_out_valid[c]),
      .in_data   ({chroma_out_line[c], chroma_out_tag[c]}),
      .out_valid (aligned_valid[c]),
      .out_data  ({aligned_line[c], aligned_tag[c]})
    );

    assign tag = aligned_tag[c];

    // The chroma lanes return their lines with the luma line of the row
    always_ff @(posedge clk) begin
      if (rst_n && aligned_valid[c]) begin
        assert (event_valid && tag.row == event_tag.row)
          else $error("chroma lane %0d out of step with the luma lane", c);
      end
    end
  end

  if (LANES == 2) begin : gen_two_planes
    assign cb_valid    = aligned_valid[0];
    assign cb_deferred = 1'b0;
    assign cb_line     = aligned_line[0];
    assign cr_valid    = aligned_valid[1];
    assign cr_deferred = 1'b0;
    assign cr_line     = aligned_line[1];
  end else begin : gen_one_plane
    // verilator lint_off UNUSEDSIGNAL
    chroma_tag_t tag;
    // verilator lint_on UNUSEDSIGNAL

    // The shared lane filters only deferred Cr lines
    assign tag         = aligned_tag[0];
    assign cb_valid    = aligned_valid[0] & !tag.cr;
    assign cb_deferred = 1'b0;
    assign cb_line     = aligned_line[0];
    assign cr_valid    = aligned_valid[0] & tag.cr;
    assign cr_deferred = tag.cr;
    assign cr_line     = aligned_line[0];
  end

  // ==========================================================================
  // Filtered rows
  // ==========================================================================

  // Luma samples that the edge may change: p0 to p(L-1) and q0 to q(L-1),
  // with a short side taken as 3 where the other side is long
  logic [2:0] reach_p;
  logic [2:0] reach_q;
  logic [3:0] luma_mask_0;
  logic [3:0] luma_mask_1;
  logic [3:0] luma_mask_2;
  logic       long_side;

  assign long_side = (event_tag.len_p > 3'd3) | (event_tag.len_q > 3'd3);
  assign reach_p   = (long_side && event_tag.len_p < 3'd3) ? 3'd3 : event_tag.len_p;
  assign reach_q   = (long_side && event_tag.len_q < 3'd3) ? 3'd3 : event_tag.len_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_mask_0[k] = event_tag.luma_enable & (3'(7 - k) < reach_p);
      luma_mask_1[k] = event_tag.luma_enable & (3'(3 - k) < reach_p);
      luma_mask_2[k] = event_tag.luma_enable & (3'(k) < reach_q);
    end
  end

  logic [BEAT_WIDTH-1:0] emit_first;
  logic [BEAT_WIDTH-1:0] emit_second;

  dbf_vertical_chain u_chain (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (event_valid),
    .line_row     (event_tag.row),
    .band_start   (event_tag.band_start),
    .flush        (event_tag.flush),
    .format_422   (event_tag.format_422),
    .luma_line    (event_luma),
    .luma_mask_0  (luma_mask_0),
    .luma_mask_1  (luma_mask_1),
    .luma_mask_2  (luma_mask_2),
    .fresh_chroma (event_tag.fresh_chroma),
    .left_chroma  (left_chroma),
    .cb_valid     (cb_valid),
    .cb_deferred  (cb_deferred),
    .cb_line      (cb_line),
    .cr_valid     (cr_valid),
    .cr_deferred  (cr_deferred),
    .cr_line      (cr_line),
    .emit_first   (emit_first),
    .emit_second  (emit_second)
  );

  // ==========================================================================
  // Finished words
  // ==========================================================================

  logic [1:0]                 emit_valid;
  logic [1:0][2:0]            emit_bank;
  logic [1:0][BANK_ADDR-1:0]  emit_address;
  logic [1:0][BEAT_WIDTH-1:0] emit_data;
  logic [1:0]                 emit_slot;
  logic [1:0][3:0]            emit_band;

  // Group s-3, and s-2 at the last step; negative groups are the left ones
  always_comb begin
    logic [4:0] index;
    logic       retire;
    logic       valid;
    logic [3:0] group;
    logic       slot;
    logic [3:0] band;

    retire = event_tag.band_start | event_tag.flush;
    for (int i = 0; i < 2; i++) begin
      index = {1'b0, event_tag.step} - 5'(3 - i);
      if (retire) begin
        valid = event_valid & event_tag.flush_prev;
        group = event_tag.prev_group + 4'(i);
        slot  = event_tag.prev_slot;
        band  = event_tag.prev_band;
      end else begin
        valid = event_valid & (!index[4] | event_tag.left_ok) & ((i == 0) | event_tag.last_step);
        group = index[3:0];
        slot  = index[4] ? !event_tag.slot : event_tag.slot;
        band  = event_tag.band;
      end
      emit_valid[i]   = valid;
      emit_slot[i]    = slot;
      emit_band[i]    = band;
      emit_bank[i]    = {band[0] ^ group[0], event_tag.row};
      emit_address[i] = {slot, band[3:1], group};
    end
    emit_data[0] = emit_first;
    emit_data[1] = emit_second;
  end

  dbf_vertical_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rotation     (rotation),
    .emit_valid   (emit_valid),
    .emit_bank    (emit_bank),
    .emit_address (emit_address),
    .emit_data    (emit_data),
    .read_start   (read_start),
    .read_slot    (request_slot),
    .read_band    (request_band),
    .read_done    (reads_done),
    .left_write   (left_write),
    .left_group   (left_group),
    .left_row     (left_row),
    .left_data    (left_data),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data)
  );

  // ==========================================================================
  // Band reports
  // ==========================================================================

  // Bands whose last write request is held in the lane address registers,
  // by band parity, waiting for the horizontal pass to take their CTU
  logic [1:0]      done;
  logic [1:0][3:0] done_band;
  logic [1:0]      done_last_band;
  logic [1:0]      done_slot;
  logic            report_parity;
  logic            written;
  logic            written_parity;
  logic [3:0]      written_band;
  logic            written_last_band;
  logic            written_slot;

  assign band_emitted = event_valid & event_tag.flush_prev & (event_tag.row == 2'd3);
  assign report       = done[report_parity] & hctx_taken[done_slot[report_parity]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written           <= 1'b0;
      written_parity    <= 1'b0;
      written_band      <= '0;
      written_last_band <= 1'b0;
      written_slot      <= 1'b0;
    end else begin
      written           <= band_emitted;
      written_parity    <= event_tag.prev_parity;
      written_band      <= event_tag.prev_band;
      written_last_band <= event_tag.prev_last_band;
      written_slot      <= event_tag.prev_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done           <= '0;
      done_band      <= '0;
      done_last_band <= '0;
      done_slot      <= '0;
      report_parity  <= 1'b0;
      vband_valid    <= 1'b0;
      vband_index    <= '0;
    end else begin
      vband_valid <= report;
      if (report) begin
        done[report_parity] <= 1'b0;
        vband_index         <= done_band[report_parity];
        report_parity       <= !report_parity;
      end
      if (written) begin
        done[written_parity]           <= 1'b1;
        done_band[written_parity]      <= written_band;
        done_last_band[written_parity] <= written_last_band;
        done_slot[written_parity]      <= written_slot;
      end
    end
  end

  // ==========================================================================
  // CTU contexts to the horizontal pass
  // ==========================================================================

  logic hctx_clk;

  dbf_clock_gate u_hctx_gate (
    .clk       (clk),
    .enable    (ctx_push | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (hctx_clk)
  );

  always_ff @(posedge hctx_clk) begin
    if (!rst_n) begin
      hctx_slot <= 1'b0;
    end else begin
      hctx_slot <= new_slot;
    end
  end

  always_ff @(posedge hctx_clk) begin
    hctx <= beat_ctx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hctx_valid <= 1'b0;
      hctx_taken <= '0;
      ctu_open   <= '0;
    end else begin
      if (ctx_push) begin
        hctx_valid           <= 1'b1;
        hctx_taken[new_slot] <= 1'b0;
        ctu_open[new_slot]   <= 1'b1;
      end else if (hctx_valid && hctx_ready) begin
        hctx_valid            <= 1'b0;
        hctx_taken[hctx_slot] <= 1'b1;
      end
      if (report && done_last_band[report_parity]) begin
        ctu_open[done_slot[report_parity]] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slot ownership
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end else begin
      if (release_valid) begin
        owner[{release_slot, release_band}] <= 1'b0;
      end
      if (accept && beat_band_first) begin
        owner[{beat_slot, beat_band}] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Working-store slot ordering: a band of a new CTU is written only
      // into a released band of its slot
      if (accept && beat_band_first) begin
        assert (!owner[{beat_slot, beat_band}])
          else $error("band %0d of slot %0d taken before its release", beat_band, beat_slot);
      end
      for (int i = 0; i < 2; i++) begin
        if (emit_valid[i]) begin
          assert (owner[{emit_slot[i], emit_band[i]}])
            else $error("write to band %0d of slot %0d, which is not owned", emit_band[i], emit_slot[i]);
        end
      end
      if (release_valid) begin
        assert (owner[{release_slot, release_band}])
          else $error("release of band %0d of slot %0d, which is not owned", release_band, release_slot);
      end

      assert (!(emit_valid[0] && emit_valid[1]) || emit_bank[0] != emit_bank[1])
        else $error("two finished words for one bank");
      assert (!ctx_push || !(head_pop && tail_valid))
        else $error("CTU context queue overrun");
      assert (!(shift_band && !head_ctx.first_in_row && !left_ready))
        else $error("band started without its left groups");
      assert (!(written && done[written_parity]))
        else $error("band report overrun");
      assert (!(shift_band && read_needed && read_request))
        else $error("left-edge reads requested twice");

      // Lines leave the lanes as the rotation offers the banks of their row
      if (event_valid) begin
        assert (2'(rotation + 3'd1) == event_tag.row)
          else $error("line of row %0d off the rotation %0d", event_tag.row, rotation);
      end


      // The last edge of a band has a short Q side: the next band's group 0
      // stands in for group s+1 there
      if (issuing && step_last && line_tag.luma_enable) begin
        assert (step_record.y_len_q <= 3'd3)
          else $error("long Q side at the last edge of a band");
      end
    end
  end

endmodule
