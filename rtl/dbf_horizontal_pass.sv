// ---------------------------------------------------------------------------
// dbf_horizontal_pass.sv : horizontal edges of each CTU window
// ---------------------------------------------------------------------------

module dbf_horizontal_pass
  import dbf_pkg::*;
#(
  parameter int CHROMA_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hrec_valid,
  output logic         hrec_ready,
  input  edge_record_t hrec,
  input  logic         hctx_valid,
  output logic         hctx_ready,
  input  ctu_context_t hctx,
  input  logic         vband_valid,
  input  logic [3:0]   vband_index,
  input  logic [2:0]   rotation,

  // Index 0 to 3 are crossbar ports 2, 3, 6 and 7
  output logic [3:0]   req_valid,
  output logic [3:0]   req_write,
  output logic [31:0]  req_address,
  output logic [479:0] req_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   rsp_valid,
  input  logic [479:0] rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic         lb_read_valid,
  output logic [10:0]  lb_read_group,
  input  logic         lb_read_return,
  input  logic [239:0] lb_read_word,
  input  logic [79:0]  lb_read_chroma,
  output logic         lb_write_valid,
  output logic [10:0]  lb_write_group,
  output logic [239:0] lb_write_word,

  output logic         window_valid,
  input  logic         window_ready,
  output ctu_context_t window_context,
  output logic [2:0]   done_windows,
  output logic [4:0]   done_rows,
  input  logic [2:0]   copied_windows
);

  // More than two chroma lanes add no throughput: the luma lane takes four
  // cycles per window and two chroma lanes finish both planes in those four
  localparam int LANES       = (CHROMA_LANES >= 2) ? 2 : 1;
  localparam int FLIGHT      = 8;
  localparam int LUMA_TAG    = 3;
  localparam int CHROMA_TAG  = 5;

  // The LATENCY of dbf_luma_lane and dbf_chroma_lane, which a constant
  // expression cannot read through the instance; the checks below stop a
  // simulation at the first result that arrives off these values. Results
  // of one column must reach the filtered window in the same cycle, so the
  // chroma lanes are fed one cycle late (the most that the window buffers
  // allow) and the rest of any difference is made up at the lane outputs.
  localparam int LUMA_LATENCY        = 6;
  localparam int CHROMA_LATENCY      = 3;
  localparam int SKEW                = LUMA_LATENCY - CHROMA_LATENCY;
  localparam int CHROMA_FEED_DELAY   = (SKEW >= 1) ? 1 : 0;
  localparam int CHROMA_RESULT_DELAY = (SKEW >= 1) ? SKEW - 1 : 0;
  localparam int LUMA_RESULT_DELAY   = (SKEW < 0) ? -SKEW : 0;

  typedef struct packed {
    logic       enable;
    logic       long_p;
    logic       long_q;
    logic [8:0] beta;
    logic [8:0] tc;
    logic       no_p;
    logic       no_q;
  } chroma_params_t;

  typedef struct packed {
    logic                      ctb_boundary;
    logic                      y_enable;
    logic [2:0]                y_len_p;
    logic [2:0]                y_len_q;
    logic [8:0]                y_beta;
    logic [8:0]                y_tc;
    logic                      y_no_p;
    logic                      y_no_q;
    chroma_params_t [1:0]      chroma;
  } lane_params_t;

  // One group window: a unit row of one column group
  typedef struct packed {
    logic         active;
    logic [2:0]   window;
    logic [3:0]   unit_row;
    logic [3:0]   band_needed;
    logic         row_last;
    logic         window_last;
    logic         slot;
    logic [3:0]   group;
    logic [10:0]  lb_group;
    logic [15:0]  read_rows;
    logic [15:0]  write_rows;
    logic         lb_read;
    logic         lb_write;
    logic         read_double;
    logic         write_double;
    logic         feed_double;
    logic         passthrough;
    logic         subsampled;
    lane_params_t params;
  } item_t;

  // A group window between issue and write-back
  typedef struct packed {
    logic         parity;
    logic         slot;
    logic [3:0]   group;
    logic [3:0]   unit_row;
    logic [15:0]  write_rows;
    logic         write_double;
    logic         lb_write;
    logic [10:0]  lb_group;
    logic         passthrough;
    logic         subsampled;
    logic         row_last;
    logic         window_last;
  } flight_t;

  // ==========================================================================
  // Rotation
  // ==========================================================================

  // Rotation of the next cycle from a local register: the crossbar's
  // counter advances by one every cycle, and its own output arrives late
  // and would fan out to every bank choice
  logic [2:0] next_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_rotation <= 3'd1;
    end else begin
      next_rotation <= rotation + 3'd2;
    end
  end

  // ==========================================================================
  // CTU contexts
  // ==========================================================================

  ctu_context_t [1:0] context_entry;
  logic         [1:0] context_count;
  logic               context_write;
  logic               context_read;
  logic               context_push;
  logic               context_pop;

  assign hctx_ready   = context_count != 2'd2;
  assign context_push = hctx_valid & hctx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= '0;
      context_write <= 1'b0;
      context_read  <= 1'b0;
    end else begin
      if (context_push) begin
        context_write <= ~context_write;
      end
      if (context_pop) begin
        context_read <= ~context_read;
      end
      context_count <= context_count + 2'(context_push) - 2'(context_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (context_push) begin
      context_entry[context_write] <= hctx;
    end
  end

  // ==========================================================================
  // Window being decoded
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  ctu_context_t window;
  // verilator lint_on UNUSEDSIGNAL
  ctu_context_t next_context;
  logic         window_active;
  logic [2:0]   window_index;
  logic [2:0]   next_window;
  logic [4:0]   window_groups;
  logic [4:0]   unit_rows;
  logic [10:0]  window_base;
  logic [3:0]   unit_row;
  logic [4:0]   window_group;
  logic [2:0]   copy_lag;
  logic         copy_ready;
  logic         window_start;
  logic         decode_load;
  logic         decode_last;

  assign next_context   = context_entry[context_read];
  assign copy_lag       = next_window - copied_windows;

  // Rows 60 to 63 above must be in the line buffer: the window above is at
  // least two windows back, or one when the picture is one CTU wide
  assign copy_ready     = next_context.first_row |
                          (copy_lag <= ((next_context.first_in_row & next_context.last_in_row) ? 3'd0 : 3'd1));
  assign window_valid   = !window_active & (context_count != 2'd0) & copy_ready;
  assign window_context = next_context;
  assign window_start   = window_valid & window_ready;
  assign context_pop    = window_start;
  assign decode_last    = (unit_row == 4'(unit_rows - 5'd1)) & (window_group == window_groups - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_index  <= '0;
      next_window   <= '0;
      window_groups <= '0;
      unit_rows     <= '0;
      unit_row      <= '0;
      window_group  <= '0;
    end else if (window_start) begin
      window_active <= 1'b1;
      window_index  <= next_window;
      next_window   <= next_window + 3'd1;
      window_groups <= (next_context.first_in_row ? 5'd0 : 5'd2) +
                       (next_context.last_in_row ? next_context.groups : next_context.groups - 5'd2);
      unit_rows     <= 5'(next_context.rows[6:2]);
      unit_row      <= '0;
      window_group  <= '0;
    end else if (decode_load) begin
      if (decode_last) begin
        window_active <= 1'b0;
      end
      if (window_group == window_groups - 5'd1) begin
        window_group <= '0;
        unit_row     <= unit_row + 4'd1;
      end else begin
        window_group <= window_group + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      window      <= next_context;
      window_base <= next_context.first_in_row ? 11'd0 : {next_context.ctu_x, 4'd0} - 11'd2;
    end
  end

  // ==========================================================================
  // Edge records
  // ==========================================================================

  edge_record_t [1:0] record_entry;
  logic         [1:0] record_count;
  logic               record_write;
  logic               record_read;
  logic               record_push;
  edge_record_t       record;

  assign hrec_ready  = record_count != 2'd2;
  assign record_push = hrec_valid & hrec_ready;
  assign record      = record_entry[record_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      record_write <= 1'b0;
      record_read  <= 1'b0;
    end else begin
      if (record_push) begin
        record_write <= ~record_write;
      end
      if (decode_load) begin
        record_read <= ~record_read;
      end
      record_count <= record_count + 2'(record_push) - 2'(decode_load);
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_entry[record_write] <= hrec;
    end
  end

  // ==========================================================================
  // Decode: rows to read and write, in window rows w = y - 4u + 8
  // ==========================================================================

  function automatic logic [15:0] row_range(input logic [4:0] low, input logic [4:0] high);
    logic [15:0] mask;
    for (int w = 0; w < 16; w++) begin
      mask[w] = (5'(w) >= low) && (5'(w) <= high);
    end
    return mask;
  endfunction

  item_t        decoded;
  logic         decode_stray;
  item_t        pending;
  logic         pending_valid;
  logic         pending_consume;

  always_comb begin
    logic [2:0]  len_p;
    logic [2:0]  reach_p;
    logic [2:0]  reach_q;
    logic [15:0] read_all;
    logic [15:0] write_all;
    logic [15:0] store_row;
    logic [15:0] lb_row;
    logic        previous;
    logic [7:0]  y;
    logic [3:0]  own_group;

    len_p   = (record.ctb_boundary && record.y_len_p > 3'd3) ? 3'd3 : record.y_len_p;
    reach_p = (len_p < 3'd2) ? 3'd2 : len_p;
    reach_q = (record.y_len_q < 3'd2) ? 3'd2 : record.y_len_q;

    read_all  = '0;
    write_all = '0;
    if (record.y_enable) begin
      read_all  = read_all  | row_range(5'd7 - 5'(reach_p), 5'd8 + 5'(reach_q));
      write_all = write_all | row_range(5'd8 - 5'(len_p), 5'd7 + 5'(record.y_len_q));
    end
    if (record.cb_enable || record.cr_enable) begin
      read_all  = read_all  | row_range(record.ctb_boundary ? 5'd6 : 5'd4, 5'd11);
      write_all = write_all | row_range(record.ctb_boundary ? 5'd7 : 5'd5, 5'd10);
    end

    // Working-store rows lie inside the CTU; rows above it come from the
    // line buffer at the first unit row
    for (int w = 0; w < 16; w++) begin
      y            = {2'b00, unit_row, 2'b00} - 8'd8 + 8'(w);
      store_row[w] = !y[7] && (y < 8'(window.rows));
      lb_row[w]    = (unit_row == 4'd0) && !window.first_row && (w >= 4) && (w < 8);
    end

    previous  = !window.first_in_row && (window_group < 5'd2);
    own_group = 4'(window_group - (window.first_in_row ? 5'd0 : 5'd2));

    decoded.active       = record.y_enable | record.cb_enable | record.cr_enable;
    decoded.window       = window_index;
    decoded.unit_row     = unit_row;
    decoded.band_needed  = (5'(unit_row) + 5'd1 < unit_rows) ? unit_row + 4'd1 : 4'(unit_rows - 5'd1);
    decoded.row_last     = window_group == window_groups - 5'd1;
    decoded.window_last  = decode_last;
    decoded.slot         = previous ? ~window_index[0] : window_index[0];
    decoded.group        = previous ? {3'b111, window_group[0]} : own_group;
    decoded.lb_group     = window_base + 11'(window_group);
    decoded.read_rows    = read_all & store_row;
    decoded.write_rows   = write_all & store_row;
    decoded.lb_read      = (read_all & lb_row) != '0;
    decoded.lb_write     = (write_all & lb_row) != '0;
    decoded.read_double  = ((read_all & store_row) & ((read_all & store_row) >> 8) & 16'h00FF) != '0;
    decoded.write_double = ((write_all & store_row) & ((write_all & store_row) >> 8) & 16'h00FF) != '0;
    decoded.feed_double  = (LANES == 1) && !window.format_422;
    decoded.passthrough  = (write_all & store_row & 16'hF00F) != '0;
    decode_stray         = (read_all & ~store_row & ~lb_row) != '0;
    decoded.subsampled   = window.format_422;

    decoded.params.ctb_boundary     = record.ctb_boundary;
    decoded.params.y_enable         = record.y_enable;
    decoded.params.y_len_p          = len_p;
    decoded.params.y_len_q          = record.y_len_q;
    decoded.params.y_beta           = record.y_beta;
    decoded.params.y_tc             = record.y_tc;
    decoded.params.y_no_p           = record.y_no_p;
    decoded.params.y_no_q           = record.y_no_q;
    decoded.params.chroma[0].enable = record.cb_enable;
    decoded.params.chroma[0].long_p = record.cb_long_p;
    decoded.params.chroma[0].long_q = record.cb_long_q;
    decoded.params.chroma[0].beta   = record.cb_beta;
    decoded.params.chroma[0].tc     = record.cb_tc;
    decoded.params.chroma[0].no_p   = record.cb_no_p;
    decoded.params.chroma[0].no_q   = record.cb_no_q;
    decoded.params.chroma[1].enable = record.cr_enable;
    decoded.params.chroma[1].long_p = record.cr_long_p;
    decoded.params.chroma[1].long_q = record.cr_long_q;
    decoded.params.chroma[1].beta   = record.cr_beta;
    decoded.params.chroma[1].tc     = record.cr_tc;
    decoded.params.chroma[1].no_p   = record.cr_no_p;
    decoded.params.chroma[1].no_q   = record.cr_no_q;
  end

  assign decode_load = window_active & (record_count != 2'd0) & (!pending_valid | pending_consume);

  // Only the line-buffer group and the filter parameters go without reset,
  // because the flags, rows and positions steer the issue
  always_ff @(posedge clk) begin
    if (decode_load) begin
      pending       <= decoded;
      pending_valid <= 1'b1;
    end else if (pending_consume) begin
      pending_valid <= 1'b0;
    end
    if (!rst_n) begin
      pending_valid        <= 1'b0;
      pending.active       <= 1'b0;
      pending.window       <= '0;
      pending.unit_row     <= '0;
      pending.band_needed  <= '0;
      pending.row_last     <= 1'b0;
      pending.window_last  <= 1'b0;
      pending.slot         <= 1'b0;
      pending.group        <= '0;
      pending.read_rows    <= '0;
      pending.write_rows   <= '0;
      pending.lb_read      <= 1'b0;
      pending.lb_write     <= 1'b0;
      pending.read_double  <= 1'b0;
      pending.write_double <= 1'b0;
      pending.feed_double  <= 1'b0;
      pending.passthrough  <= 1'b0;
      pending.subsampled   <= 1'b0;
    end
  end

  // ==========================================================================
  // Vertical pass progress
  // ==========================================================================

  logic [2:0] vertical_count;
  logic [3:0] vertical_band;
  logic [2:0] vertical_lead;
  logic       gate_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertical_count <= '0;
      vertical_band  <= '0;
    end else if (vband_valid) begin
      vertical_band <= vband_index;
      if (vband_index == 4'd0) begin
        vertical_count <= vertical_count + 3'd1;
      end
    end
  end

  // The band that holds row y + 7 (or the CTU's last band) must be complete
  assign vertical_lead = vertical_count - 3'd1 - pending.window;
  assign gate_open     = ((vertical_lead != 3'd0) && (vertical_lead < 3'd4)) ||
                         ((vertical_lead == 3'd0) && (vertical_band >= pending.band_needed));

  // ==========================================================================
  // Issue
  // ==========================================================================

  flight_t [FLIGHT-1:0] flight;
  logic    [FLIGHT-1:0] flight_valid;
  logic    [2:0]        flight_write;
  logic    [2:0]        flight_read;
  logic    [3:0]        flight_count;
  logic                 flight_push;
  logic                 flight_pop;
  flight_t              flight_entry;

  logic                 decision;
  logic [1:0]           pace;
  logic                 issue_parity;
  logic [1:0]           locked;
  logic                 marker_full;
  logic                 hazard;
  logic                 choosing;
  logic                 choose_slot;
  logic [3:0]           choose_group;
  logic                 writing;
  logic                 write_slot;
  logic [3:0]           write_group;
  logic                 item_issue;
  logic                 item_skip;

  // Reads of a new window start at rotation 0 or 4, decided two cycles ahead
  assign decision = next_rotation[1:0] == 2'd3;

  // Rows written by a window of the same column group must be in the bank
  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    flight_t entry;
    // verilator lint_on UNUSEDSIGNAL
    hazard = (choosing && (choose_slot == pending.slot) && (choose_group == pending.group)) ||
             (writing && (write_slot == pending.slot) && (write_group == pending.group));
    for (int e = 0; e < FLIGHT; e++) begin
      entry = flight[e];
      if (flight_valid[e] && entry.slot == pending.slot && entry.group == pending.group) begin
        hazard = 1'b1;
      end
    end
  end

  assign item_issue      = pending_valid & pending.active & decision & (pace == 2'd0) & !hazard &
                           (flight_count != 4'(FLIGHT)) & !locked[issue_parity] & gate_open;
  assign item_skip       = pending_valid & !pending.active & gate_open & (!pending.row_last | !marker_full);
  assign pending_consume = item_issue | item_skip;

  // Pacing in frames of four cycles: reads, lane feed and write-back of a
  // window take 4 or 8 cycles each, and the next window may start after
  // their sum less 8, which keeps the two window buffers on each side apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace         <= '0;
      issue_parity <= 1'b0;
    end else if (item_issue) begin
      pace         <= 2'(pending.read_double) + 2'(pending.feed_double) + 2'(pending.write_double);
      issue_parity <= ~issue_parity;
    end else if (decision && pace != 2'd0) begin
      pace <= pace - 2'd1;
    end
  end

  // ==========================================================================
  // Windows in flight, in issue order
  // ==========================================================================

  assign flight_push = item_issue;

  always_comb begin
    flight_entry              = '0;
    flight_entry.parity       = issue_parity;
    flight_entry.slot         = pending.slot;
    flight_entry.group        = pending.group;
    flight_entry.unit_row     = pending.unit_row;
    flight_entry.write_rows   = pending.write_rows;
    flight_entry.write_double = pending.write_double;
    flight_entry.lb_write     = pending.lb_write;
    flight_entry.lb_group     = pending.lb_group;
    flight_entry.passthrough  = pending.passthrough;
    flight_entry.subsampled   = pending.subsampled;
    flight_entry.row_last     = pending.row_last;
    flight_entry.window_last  = pending.window_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_write <= '0;
      flight_read  <= '0;
      flight_count <= '0;
    end else begin
      if (flight_push) begin
        flight_valid[flight_write] <= 1'b1;
        flight_write               <= flight_write + 3'd1;
      end
      if (flight_pop) begin
        flight_valid[flight_read] <= 1'b0;
        flight_read               <= flight_read + 3'd1;
      end
      flight_count <= flight_count + 4'(flight_push) - 4'(flight_pop);
    end
  end

  // The hazard check reads every entry, so all but the line-buffer group
  // keep their reset. Each entry has a process of its own, because Icarus
  // takes no field of an array element at a variable index.
  for (genvar e = 0; e < FLIGHT; e++) begin : gen_flight
    always_ff @(posedge clk) begin
      if (flight_push && flight_write == 3'(e)) begin
        flight[e] <= flight_entry;
      end
      if (!rst_n) begin
        flight[e].parity       <= 1'b0;
        flight[e].slot         <= 1'b0;
        flight[e].group        <= '0;
        flight[e].unit_row     <= '0;
        flight[e].write_rows   <= '0;
        flight[e].write_double <= 1'b0;
        flight[e].lb_write     <= 1'b0;
        flight[e].passthrough  <= 1'b0;
        flight[e].subsampled   <= 1'b0;
        flight[e].row_last     <= 1'b0;
        flight[e].window_last  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic         reading;
  logic [2:0]   read_step;
  logic         read_parity;
  logic         read_slot;
  logic [3:0]   read_group;
  logic [3:0]   read_unit_row;
  logic [15:0]  read_rows;
  logic         read_double;
  logic         read_lb;
  logic [10:0]  read_lb_group;
  logic         read_feed_double;
  logic         read_subsampled;
  lane_params_t read_params;
  logic         read_last;

  assign read_last = reading & (read_step == (read_double ? 3'd7 : 3'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading          <= 1'b0;
      read_step        <= '0;
      read_parity      <= 1'b0;
      read_group       <= '0;
      read_unit_row    <= '0;
      read_rows        <= '0;
      read_double      <= 1'b0;
      read_lb          <= 1'b0;
      read_feed_double <= 1'b0;
      read_subsampled  <= 1'b0;
    end else if (item_issue) begin
      reading          <= 1'b1;
      read_step        <= '0;
      read_parity      <= issue_parity;
      read_group       <= pending.group;
      read_unit_row    <= pending.unit_row;
      read_rows        <= pending.read_rows;
      read_double      <= pending.read_double;
      read_lb          <= pending.lb_read;
      read_feed_double <= pending.feed_double;
      read_subsampled  <= pending.subsampled;
    end else if (read_last) begin
      reading <= 1'b0;
    end else if (reading) begin
      read_step <= read_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (item_issue) begin
      read_slot     <= pending.slot;
      read_lb_group <= pending.lb_group;
      read_params   <= pending.params;
    end
  end

  // Bank b of the group holds window row w = {b[2] ^ u[0] ^ g[0], b[1:0]}
  // or w + 8; a first round reads whichever one is needed, a second round
  // the rows w + 8 of banks that hold two
  logic [1:0]       read_request;
  logic [1:0][3:0]  read_request_row;
  logic [1:0][7:0]  read_request_address;

  always_comb begin
    logic [2:0] bank;
    logic [2:0] k;
    logic       low;
    logic       high;
    logic       take_low;
    logic       take_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] y;
    // verilator lint_on UNUSEDSIGNAL
    for (int j = 0; j < 2; j++) begin
      bank      = next_rotation + (j == 0 ? 3'd2 : 3'd6);
      k         = {bank[2] ^ read_unit_row[0] ^ read_group[0], bank[1:0]};
      low       = read_rows[{1'b0, k}];
      high      = read_rows[4'(k) + 4'd8];
      take_low  = !read_step[2] && low;
      take_high = read_step[2] ? (low && high) : (!low && high);
      read_request[j]     = reading && (take_low || take_high);
      read_request_row[j] = {take_high, k};
      y                   = {2'b00, read_unit_row, 2'b00} - 8'd8 + 8'(read_request_row[j]);
      read_request_address[j] = {read_slot, y[5:3], read_group};
    end
  end

  // Tags of reads in flight: valid and row bits 3 and 2 per port, whose
  // first stage is the port's valid register. Row bits 1 and 0 are the same
  // for both ports, and the parity travels in lb_parity_tag.
  logic [1:0][4:0][2:0] read_tag;
  logic [4:0][1:0]      read_tag_row;

  // One process per port, so that the port index is a constant for Icarus
  for (genvar j = 0; j < 2; j++) begin : gen_read_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_tag[j] <= '0;
      end else begin
        read_tag[j][0] <= {read_request[j], read_request_row[j][3:2]};
        for (int s = 1; s < 5; s++) begin
          read_tag[j][s] <= read_tag[j][s - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_tag_row <= '0;
    end else begin
      read_tag_row[0] <= read_request_row[0][1:0];
      for (int s = 1; s < 5; s++) begin
        read_tag_row[s] <= read_tag_row[s - 1];
      end
    end
  end

  // Line-buffer read held at rotation 1 mod 4. Its rows arrive six cycles
  // after the frame starts, no earlier than the first crossbar rows, so they
  // never overwrite the previous window of this parity before its last
  // chroma line; the parity of each read travels alongside it
  logic       lb_parity;
  logic [6:1] lb_parity_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_read_valid <= 1'b0;
      lb_parity_tag <= '0;
    end else begin
      lb_read_valid <= reading & (read_step == 3'd1) & read_lb;
      lb_parity_tag <= {lb_parity_tag[5:1], read_parity};
    end
  end

  always_ff @(posedge clk) begin
    if (reading && read_step == 3'd1 && read_lb) begin
      lb_read_group <= read_lb_group;
    end
  end

  assign lb_parity = lb_parity_tag[6];

  // ==========================================================================
  // Group windows
  // ==========================================================================

  logic         low_valid;
  logic         low_parity;
  logic [2:0]   low_index;
  logic [119:0] low_data;
  logic         high_valid;
  logic         high_parity;
  logic [2:0]   high_index;
  logic [119:0] high_data;

  // Returns of ports 2 and 6 sorted by w[2]; the two banks of one cycle
  // differ in bit 2, so each stream takes at most one row a cycle
  always_comb begin
    logic [5:0] tag_a;
    // verilator lint_off UNUSEDSIGNAL
    logic [5:0] tag_b;
    // verilator lint_on UNUSEDSIGNAL
    tag_a = {read_tag[0][4][2], lb_parity_tag[5], read_tag[0][4][1:0], read_tag_row[4]};
    tag_b = {read_tag[1][4][2], lb_parity_tag[5], read_tag[1][4][1:0], read_tag_row[4]};
    if (tag_a[2]) begin
      high_valid  = tag_a[5];
      high_parity = tag_a[4];
      high_index  = {tag_a[3], tag_a[1:0]};
      high_data   = rsp_data[0 +: 120];
      low_valid   = tag_b[5];
      low_parity  = tag_b[4];
      low_index   = {tag_b[3], tag_b[1:0]};
      low_data    = rsp_data[240 +: 120];
    end else begin
      low_valid   = tag_a[5];
      low_parity  = tag_a[4];
      low_index   = {tag_a[3], tag_a[1:0]};
      low_data    = rsp_data[0 +: 120];
      high_valid  = tag_b[5];
      high_parity = tag_b[4];
      high_index  = {tag_b[3], tag_b[1:0]};
      high_data   = rsp_data[240 +: 120];
    end
  end

  // Lane feed: four cycles (eight with one chroma lane in 4:4:4), starting
  // when the last read has returned
  logic [4:0][1:0]    feed_start;
  lane_params_t [1:0] params;
  logic [1:0]         params_double;
  logic [1:0]         params_subsampled;
  logic               feeding;
  logic               feed_parity;
  logic [2:0]         feed_step;
  logic               feed_last;
  lane_params_t       feed_params;
  logic               feed_double;
  logic               feed_subsampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_start        <= '0;
      params_double     <= '0;
      params_subsampled <= '0;
    end else begin
      feed_start[0] <= {read_last, read_parity};
      for (int s = 1; s < 5; s++) begin
        feed_start[s] <= feed_start[s - 1];
      end
      if (read_last) begin
        params_double[read_parity]     <= read_feed_double;
        params_subsampled[read_parity] <= read_subsampled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      params[read_parity] <= read_params;
    end
  end

  assign feed_last = feeding & (feed_step == (feed_double ? 3'd7 : 3'd3));

  // The parameters are copied at the start, because the next window of the
  // same parity rewrites them before this feed ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding         <= 1'b0;
      feed_parity     <= 1'b0;
      feed_step       <= '0;
      feed_double     <= 1'b0;
      feed_subsampled <= 1'b0;
    end else if (feed_start[4][1]) begin
      feeding         <= 1'b1;
      feed_parity     <= feed_start[4][0];
      feed_step       <= '0;
      feed_double     <= params_double[feed_start[4][0]];
      feed_subsampled <= params_subsampled[feed_start[4][0]];
    end else if (feed_last) begin
      feeding <= 1'b0;
    end else if (feeding) begin
      feed_step <= feed_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start[4][1]) begin
      feed_params <= params[feed_start[4][0]];
    end
  end

  logic                 chroma_feeding;
  logic                 chroma_parity;
  logic [2:0]           chroma_step;
  chroma_params_t [1:0] chroma_params;
  logic                 chroma_ctb_boundary;
  logic                 chroma_subsampled;

  if (CHROMA_FEED_DELAY == 1) begin : gen_chroma_late
    always_ff @(posedge clk) begin
      chroma_feeding      <= feeding;
      chroma_parity       <= feed_parity;
      chroma_step         <= feed_step;
      chroma_params       <= feed_params.chroma;
      chroma_ctb_boundary <= feed_params.ctb_boundary;
      chroma_subsampled   <= feed_subsampled;
      if (!rst_n) begin
        chroma_feeding    <= 1'b0;
        chroma_parity     <= 1'b0;
        chroma_step       <= '0;
        chroma_subsampled <= 1'b0;
      end
    end
  end else begin : gen_chroma_aligned
    assign chroma_feeding      = feeding;
    assign chroma_parity       = feed_parity;
    assign chroma_step         = feed_step;
    assign chroma_params       = feed_params.chroma;
    assign chroma_ctb_boundary = feed_params.ctb_boundary;
    assign chroma_subsampled   = feed_subsampled;
  end

  // Chroma lines of each lane: with two lanes Cb and Cr side by side, with
  // one lane the planes in turn
  logic [LANES-1:0]      chroma_feed;
  logic [LANES-1:0]      chroma_plane;
  logic [LANES-1:0][1:0] chroma_pixel;
  logic [LANES-1:0]      chroma_last_line;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      if (LANES == 2) begin
        chroma_plane[n]     = 1'(n);
        chroma_pixel[n]     = chroma_step[1:0];
        chroma_feed[n]      = chroma_feeding && !chroma_step[2] && (!chroma_subsampled || !chroma_step[0]);
        chroma_last_line[n] = chroma_step[1:0] == (chroma_subsampled ? 2'd2 : 2'd3);
      end else if (chroma_subsampled) begin
        chroma_plane[n]     = chroma_step[0];
        chroma_pixel[n]     = {chroma_step[1], 1'b0};
        chroma_feed[n]      = chroma_feeding && !chroma_step[2];
        chroma_last_line[n] = chroma_step[1:0] == 2'd3;
      end else begin
        chroma_plane[n]     = chroma_step[2];
        chroma_pixel[n]     = chroma_step[1:0];
        chroma_feed[n]      = chroma_feeding;
        chroma_last_line[n] = chroma_step == 3'd7;
      end
    end
  end

  logic [159:0]           luma_line;
  logic [159:0]           luma_first;
  logic [159:0]           luma_last;
  logic [LANES-1:0][79:0] chroma_line;
  logic [LANES-1:0][79:0] chroma_first;
  logic [LANES-1:0][79:0] chroma_last;
  logic [1:0][3:0]        pass_pick;
  logic [1:0]             pass_outer;
  logic [1:0][79:0]       pass_chroma;

  dbf_horizontal_input #(
    .LANES (LANES)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .low_valid    (low_valid),
    .low_parity   (low_parity),
    .low_index    (low_index),
    .low_data     (low_data),
    .high_valid   (high_valid),
    .high_parity  (high_parity),
    .high_index   (high_index),
    .high_data    (high_data),
    .lb_valid     (lb_read_return),
    .lb_parity    (lb_parity),
    .lb_word      (lb_read_word),
    .lb_chroma    (lb_read_chroma),
    .feed_parity  (feed_parity),
    .luma_column  (feed_step[1:0]),
    .chroma_parity (chroma_parity),
    .luma_line    (luma_line),
    .luma_first   (luma_first),
    .luma_last    (luma_last),
    .subsampled   (chroma_subsampled),
    .chroma_plane (chroma_plane),
    .chroma_pixel (chroma_pixel),
    .chroma_line  (chroma_line),
    .chroma_first (chroma_first),
    .chroma_last  (chroma_last),
    .pass_pick    (pass_pick),
    .pass_outer   (pass_outer),
    .pass_chroma  (pass_chroma)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic                               luma_lane_valid;
  logic [159:0]                       luma_lane_line;
  logic [LUMA_TAG-1:0]                luma_lane_tag;
  logic [LANES-1:0]                   chroma_lane_valid;
  logic [LANES-1:0][79:0]             chroma_lane_line;
  logic [LANES-1:0][CHROMA_TAG-1:0]   chroma_lane_tag;
  logic                               luma_out_valid;
  logic [159:0]                       luma_out_line;
  logic [LUMA_TAG-1:0]                luma_out_tag;
  logic [LANES-1:0]                   chroma_out_valid;
  logic [LANES-1:0][79:0]             chroma_out_line;
  // Unpacked, because Icarus takes a variable index only in unpacked
  // dimensions and in the last packed one
  logic [CHROMA_TAG-1:0]              chroma_out_tag [LANES];

  dbf_luma_lane #(
    .TAG_WIDTH  (LUMA_TAG),
    .KEEP_OUTER (1'b0)
  ) u_luma_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (feeding & !feed_step[2]),
    .in_line   (luma_line),
    .in_first  (luma_first),
    .in_last   (luma_last),
    .in_enable (feed_params.y_enable),
    .in_len_p  (feed_params.y_len_p),
    .in_len_q  (feed_params.y_len_q),
    .in_beta   (feed_params.y_beta),
    .in_tc     (feed_params.y_tc),
    .in_no_p   (feed_params.y_no_p),
    .in_no_q   (feed_params.y_no_q),
    .in_tag    ({feed_parity, feed_step[1:0]}),
    .out_valid (luma_lane_valid),
    .out_line  (luma_lane_line),
    .out_tag   (luma_lane_tag)
  );

  dbf_horizontal_delay #(
    .WIDTH     (160 + LUMA_TAG),
    .TAG_WIDTH (LUMA_TAG),
    .DEPTH     (LUMA_RESULT_DELAY)
  ) u_luma_delay (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (luma_lane_valid),
    .in_data   ({luma_lane_tag, luma_lane_line}),
    .out_valid (luma_out_valid),
    .out_data  ({luma_out_tag, luma_out_line})
  );

  for (genvar n = 0; n < LANES; n++) begin : gen_chroma_lane
    chroma_params_t lane_params;

    assign lane_params = chroma_params[chroma_plane[n]];

    dbf_chroma_lane #(
      .TAG_WIDTH (CHROMA_TAG)
    ) u_chroma_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .in_valid        (chroma_feed[n]),
      .in_line         (chroma_line[n]),
      .in_first        (chroma_first[n]),
      .in_last         (chroma_last[n]),
      .in_enable       (lane_params.enable),
      .in_long_p       (lane_params.long_p),
      .in_long_q       (lane_params.long_q),
      .in_ctb_boundary (chroma_ctb_boundary),
      .in_beta         (lane_params.beta),
      .in_tc           (lane_params.tc),
      .in_no_p         (lane_params.no_p),
      .in_no_q         (lane_params.no_q),
      .in_tag          ({chroma_parity, chroma_plane[n], chroma_pixel[n], chroma_last_line[n]}),
      .out_valid       (chroma_lane_valid[n]),
      .out_line        (chroma_lane_line[n]),
      .out_tag         (chroma_lane_tag[n])
    );

    dbf_horizontal_delay #(
      .WIDTH     (80 + CHROMA_TAG),
      .TAG_WIDTH (CHROMA_TAG),
      .DEPTH     (CHROMA_RESULT_DELAY)
    ) u_chroma_delay (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (chroma_lane_valid[n]),
      .in_data   ({chroma_lane_tag[n], chroma_lane_line[n]}),
      .out_valid (chroma_out_valid[n]),
      .out_data  ({chroma_out_tag[n], chroma_out_line[n]})
    );
  end

  // ==========================================================================
  // Filtered group windows
  // ==========================================================================

  logic [LANES-1:0]      chroma_out_parity;
  logic [LANES-1:0]      chroma_out_plane;
  logic [LANES-1:0][1:0] chroma_out_pixel;
  logic [LANES-1:0]      chroma_out_last;
  logic [1:0]            complete;
  logic [1:0]            complete_clear;
  logic                  write_parity;
  logic [1:0]            write_window;
  logic [1:0][3:0]       write_pick;
  logic                  write_subsampled;
  logic [1:0][3:0]       write_request_row;
  logic [1:0][119:0]     write_beat;
  logic [239:0]          write_lb_word;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      chroma_out_parity[n] = chroma_out_tag[n][4];
      chroma_out_plane[n]  = chroma_out_tag[n][3];
      chroma_out_pixel[n]  = chroma_out_tag[n][2:1];
      chroma_out_last[n]   = chroma_out_tag[n][0];
    end
  end

  assign pass_outer  = {write_request_row[1][3], write_request_row[0][3]};

  dbf_horizontal_output #(
    .LANES (LANES)
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .luma_valid    (luma_out_valid),
    .luma_line     (luma_out_line),
    .luma_parity   (luma_out_tag[2]),
    .luma_column   (luma_out_tag[1:0]),
    .chroma_valid  (chroma_out_valid),
    .chroma_line   (chroma_out_line),
    .chroma_parity (chroma_out_parity),
    .chroma_plane  (chroma_out_plane),
    .chroma_pixel  (chroma_out_pixel),
    .chroma_last   (chroma_out_last),
    .complete      (complete),
    .clear         (complete_clear),
    .write_window  (write_window),
    .write_pick    (write_pick),
    .subsampled    (write_subsampled),
    .write_high    ({write_request_row[1][3:2], write_request_row[0][3:2]}),
    .pass_chroma   (pass_chroma),
    .write_beat    (write_beat),
    .lb_word       (write_lb_word)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  // The rows of each step are chosen a cycle before their data is selected
  // from the window buffer, so that the wide selects start from registers.
  // The first step is chosen from the queue head in the cycle the
  // write-back starts, which keeps the writes where the pacing expects them.
  flight_t         head;
  logic            head_valid;
  logic            write_start;
  logic            choose_final;
  logic [2:0]      choose_step;
  logic            choose_parity;
  logic [3:0]      choose_unit_row;
  logic [15:0]     choose_rows;
  logic            choose_double;
  logic            choose_lb;
  logic [10:0]     choose_lb_group;
  logic            choose_passthrough;
  logic            choose_subsampled;
  logic            choose_row_last;
  logic            choose_window_last;

  assign choose_final = choosing & (choose_step == (choose_double ? 3'd7 : 3'd3));

  // The head of the queue, one cycle behind it: write-backs start at least
  // four cycles apart, and the head is ready again two cycles after a pop
  always_ff @(posedge clk) begin
    head       <= flight[flight_read];
    head_valid <= flight_valid[flight_read] & !flight_pop;
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
  end

  // A write-back must follow the previous one without a gap: the pacing
  // lets the window two places behind refill this buffer right after it
  assign write_start    = head_valid & complete[head.parity] & (!choosing | choose_final);
  assign flight_pop     = write_start;
  assign complete_clear = {write_start & head.parity, write_start & !head.parity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choosing           <= 1'b0;
      choose_step        <= '0;
      choose_parity      <= 1'b0;
      choose_slot        <= 1'b0;
      choose_group       <= '0;
      choose_unit_row    <= '0;
      choose_rows        <= '0;
      choose_double      <= 1'b0;
      choose_lb          <= 1'b0;
      choose_passthrough <= 1'b0;
      choose_subsampled  <= 1'b0;
      choose_row_last    <= 1'b0;
      choose_window_last <= 1'b0;
    end else if (write_start) begin
      choosing           <= 1'b1;
      choose_step        <= 3'd1;
      choose_parity      <= head.parity;
      choose_slot        <= head.slot;
      choose_group       <= head.group;
      choose_unit_row    <= head.unit_row;
      choose_rows        <= head.write_rows;
      choose_double      <= head.write_double;
      choose_lb          <= head.lb_write;
      choose_passthrough <= head.passthrough;
      choose_subsampled  <= head.subsampled;
      choose_row_last    <= head.row_last;
      choose_window_last <= head.window_last;
    end else if (choose_final) begin
      choosing <= 1'b0;
    end else if (choosing) begin
      choose_step <= choose_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      choose_lb_group <= head.lb_group;
    end
  end

  // The item whose step is chosen now: the head when it starts
  // verilator lint_off UNUSEDSIGNAL
  flight_t    source;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0] source_step;
  logic       source_active;
  logic       source_last;

  always_comb begin
    if (write_start) begin
      source      = head;
      source_step = '0;
    end else begin
      source              = '0;
      source.parity       = choose_parity;
      source.slot         = choose_slot;
      source.group        = choose_group;
      source.unit_row     = choose_unit_row;
      source.write_rows   = choose_rows;
      source.write_double = choose_double;
      source.lb_write     = choose_lb;
      source.lb_group     = choose_lb_group;
      source.passthrough  = choose_passthrough;
      source.subsampled   = choose_subsampled;
      source.row_last     = choose_row_last;
      source.window_last  = choose_window_last;
      source_step         = choose_step;
    end
    source_active = write_start | choosing;
    source_last   = !write_start & choose_final;
  end

  // Bank for the cycle in which the request is held, two cycles ahead
  logic [1:0]      choice_request;
  logic [1:0][3:0] choice_row;
  logic [1:0][7:0] choice_address;

  always_comb begin
    logic [15:0] rows;
    logic [2:0]  bank;
    logic [2:0]  k;
    logic        low;
    logic        high;
    logic        take_low;
    logic        take_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0]  y;
    // verilator lint_on UNUSEDSIGNAL
    rows = source.write_rows;
    for (int j = 0; j < 2; j++) begin
      bank      = next_rotation + (j == 0 ? 3'd4 : 3'd0);
      k         = {bank[2] ^ source.unit_row[0] ^ source.group[0], bank[1:0]};
      low       = rows[{1'b0, k}];
      high      = rows[4'(k) + 4'd8];
      take_low  = !source_step[2] && low;
      take_high = source_step[2] ? (low && high) : (!low && high);
      choice_request[j] = source_active && (take_low || take_high);
      choice_row[j]     = {take_high, k};
      y                 = {2'b00, source.unit_row, 2'b00} - 8'd8 + 8'(choice_row[j]);
      choice_address[j] = {source.slot, y[5:3], source.group};
    end
  end

  // Data stage
  logic [1:0]       write_request;
  logic [1:0][7:0]  write_request_address;
  logic [2:0]       write_step;
  logic             write_lb;
  logic             write_lb_pending;
  logic [10:0]      write_lb_group;
  logic             write_passthrough;
  logic             write_row_last;
  logic             write_window_last;
  logic             write_last;
  logic             write_final;

  always_ff @(posedge clk) begin
    writing               <= source_active;
    write_request         <= choice_request;
    write_request_row     <= choice_row;
    write_request_address <= choice_address;
    write_step            <= source_step;
    write_parity          <= source.parity;
    write_window          <= {source.parity, !source.parity};
    write_slot            <= source.slot;
    write_group           <= source.group;
    write_lb              <= source.lb_write;
    write_lb_group        <= source.lb_group;
    write_passthrough     <= source.passthrough;
    write_subsampled      <= source.subsampled;
    write_row_last        <= source.row_last;
    write_window_last     <= source.window_last;
    write_last            <= source_last;
    if (!rst_n) begin
      writing           <= 1'b0;
      write_request     <= '0;
      write_step        <= '0;
      write_parity      <= 1'b0;
      write_slot        <= 1'b0;
      write_group       <= '0;
      write_lb          <= 1'b0;
      write_passthrough <= 1'b0;
      write_row_last    <= 1'b0;
      write_window_last <= 1'b0;
      write_last        <= 1'b0;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_write_pick
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        write_pick[p][l] <= (source.parity == 1'(p)) && (choice_row[0][1:0] == 2'(l));
        pass_pick[p][l]  <= (source.parity == 1'(p)) && (choice_row[0][1:0] == 2'(l));
      end
    end
  end

  assign write_final = writing & write_last;

  // Line-buffer write at rotation 2 mod 4, once per write-back
  assign write_lb_pending = writing & write_lb & (next_rotation[1:0] == 2'd2) & (write_step < 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_write_valid <= 1'b0;
    end else begin
      lb_write_valid <= write_lb_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (write_lb_pending) begin
      lb_write_group <= write_lb_group;
    end
  end

  logic lb_word_clk;

  dbf_clock_gate u_lb_word_gate (
    .clk       (clk),
    .enable    (write_lb_pending),
    .scan_en   (scan_en),
    .gated_clk (lb_word_clk)
  );

  always_ff @(posedge lb_word_clk) begin
    lb_write_word <= write_lb_word;
  end

  // Unlock a window buffer that held unfiltered chroma for the write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (item_issue && issue_parity == 1'(p) && pending.passthrough) begin
          locked[p] <= 1'b1;
        end else if (write_final && write_parity == 1'(p) && write_passthrough) begin
          locked[p] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar port registers
  // ==========================================================================

  logic [1:0][7:0]   read_port_address;
  logic [1:0]        write_port_valid;
  logic [1:0][7:0]   write_port_address;
  logic [1:0][119:0] write_port_data;
  logic [1:0]        write_data_clk;

  always_ff @(posedge clk) begin
    read_port_address  <= read_request_address;
    write_port_valid   <= write_request;
    write_port_address <= write_request_address;
    if (!rst_n) begin
      write_port_valid <= '0;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : gen_write_data
    dbf_clock_gate u_write_data_gate (
      .clk       (clk),
      .enable    (write_request[j]),
      .scan_en   (scan_en),
      .gated_clk (write_data_clk[j])
    );

    always_ff @(posedge write_data_clk[j]) begin
      write_port_data[j] <= write_beat[j];
    end
  end

  assign req_valid   = {write_port_valid[1], read_tag[1][0][2], write_port_valid[0], read_tag[0][0][2]};
  assign req_write   = 4'b1010;
  assign req_address = {write_port_address[1], read_port_address[1], write_port_address[0], read_port_address[0]};
  assign req_data    = {write_port_data[1], 120'd0, write_port_data[0], 120'd0};

  // ==========================================================================
  // Progress
  // ==========================================================================

  // A unit row whose last group window has nothing to filter leaves a
  // marker, tagged with the count of windows issued before it; it counts
  // once those windows are written back
  logic [7:0][5:0] marker;
  logic [3:0]      marker_count;
  logic [2:0]      marker_write;
  logic [2:0]      marker_read;
  logic [4:0]      issued_count;
  logic [4:0]      retired_count;
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0]      marker_lag;
  // verilator lint_on UNUSEDSIGNAL
  logic            marker_pop;
  logic [5:0]      marker_head;

  assign marker_full = marker_count == 4'd8;
  assign marker_head = marker[marker_read];
  assign marker_lag  = retired_count - marker_head[4:0];
  assign marker_pop  = (marker_count != 4'd0) & !marker_lag[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker        <= '0;
      marker_count  <= '0;
      marker_write  <= '0;
      marker_read   <= '0;
      issued_count  <= '0;
      retired_count <= '0;
    end else begin
      if (item_skip && pending.row_last) begin
        marker[marker_write] <= {pending.window_last, issued_count};
        marker_write         <= marker_write + 3'd1;
      end
      if (marker_pop) begin
        marker_read <= marker_read + 3'd1;
      end
      marker_count  <= marker_count + 4'(item_skip & pending.row_last) - 4'(marker_pop);
      issued_count  <= issued_count + 5'(item_issue);
      retired_count <= retired_count + 5'(write_final);
    end
  end

  // A marker and a write-back can finish together; the marker is older
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_windows <= '0;
      done_rows    <= '0;
    end else begin
      logic [2:0] windows;
      logic [4:0] rows;
      windows = done_windows;
      rows    = done_rows;
      if (marker_pop) begin
        if (marker_head[5]) begin
          windows = windows + 3'd1;
          rows    = '0;
        end else begin
          rows = rows + 5'd1;
        end
      end
      if (write_final && write_window_last) begin
        windows = windows + 3'd1;
        rows    = '0;
      end else if (write_final && write_row_last) begin
        rows = rows + 5'd1;
      end
      done_windows <= windows;
      done_rows    <= rows;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Lane inputs as they should come out, LATENCY cycles later
  logic [LUMA_LATENCY:1][LUMA_TAG:0]     luma_expect;
  logic [CHROMA_LATENCY:1][CHROMA_TAG:0] chroma_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_expect   <= '0;
      chroma_expect <= '0;
    end else begin
      luma_expect[1]   <= {feeding & !feed_step[2], feed_parity, feed_step[1:0]};
      chroma_expect[1] <= {chroma_feed[0], chroma_parity, chroma_plane[0], chroma_pixel[0], chroma_last_line[0]};
      for (int s = 2; s <= LUMA_LATENCY; s++) begin
        luma_expect[s] <= luma_expect[s - 1];
      end
      for (int s = 2; s <= CHROMA_LATENCY; s++) begin
        chroma_expect[s] <= chroma_expect[s - 1];
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : gen_read_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (read_tag[j][4][2] == rsp_valid[2*j])
          else $error("read port %0d return does not match its request", 2 + 4*j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (next_rotation == rotation + 3'd1)
        else $error("local rotation lost step with the crossbar");
      assert (!(decode_load && decode_stray))
        else $error("edge record at unit row %0d group %0d needs rows outside the CTU", unit_row, window_group);
      assert (luma_lane_valid == luma_expect[LUMA_LATENCY][LUMA_TAG] &&
              (!luma_lane_valid || luma_lane_tag == luma_expect[LUMA_LATENCY][LUMA_TAG-1:0]))
        else $error("luma lane latency differs from LUMA_LATENCY %0d", LUMA_LATENCY);
      assert (chroma_lane_valid[0] == chroma_expect[CHROMA_LATENCY][CHROMA_TAG] &&
              (!chroma_lane_valid[0] || chroma_lane_tag[0] == chroma_expect[CHROMA_LATENCY][CHROMA_TAG-1:0]))
        else $error("chroma lane latency differs from CHROMA_LATENCY %0d", CHROMA_LATENCY);

      // A result must not land in the window buffer that is being written back
      assert (!(writing && !write_final && luma_out_valid && luma_out_tag[2] == write_parity))
        else $error("luma result overwrites a window during its write-back");
      assert (!(writing && !write_final && (chroma_out_valid & ~(chroma_out_parity ^ {LANES{write_parity}})) != '0))
        else $error("chroma result overwrites a window during its write-back");
    end
  end

endmodule
