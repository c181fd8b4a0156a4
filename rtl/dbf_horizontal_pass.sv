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

  input  logic         hrec_even_valid,
  output logic         hrec_even_ready,
  input  edge_record_t hrec_even,
  input  logic         hrec_odd_valid,
  output logic         hrec_odd_ready,
  input  edge_record_t hrec_odd,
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
  localparam int LUMA_TAG    = 4;
  localparam int CHROMA_TAG  = 6;

  // The LATENCY of dbf_luma_lane and dbf_chroma_lane, which a constant
  // expression cannot read through the instance; the checks below stop a
  // simulation at the first result that arrives off these values. Results
  // of one column must reach the output buffer in the same cycle, so the
  // chroma lanes are fed one cycle late and the rest of the difference is
  // made up at the lane outputs. The staging load four cycles after the
  // first luma line relies on that one cycle, so the luma lane must stay
  // at least one cycle slower than the chroma lane.
  localparam int LUMA_LATENCY        = 6;
  localparam int CHROMA_LATENCY      = 3;
  localparam int SKEW                = LUMA_LATENCY - CHROMA_LATENCY;
  localparam int CHROMA_RESULT_DELAY = (SKEW >= 1) ? SKEW - 1 : 0;
  localparam int LUMA_RESULT_DELAY   = 0;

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

  // One group window: a unit row of one column group. The column's bit 0
  // is the bank group's bit 0, and the odd stream's last item ends the
  // window, so neither is held twice.
  typedef struct packed {
    logic         active;
    logic [2:0]   window;
    logic [3:0]   unit_row;
    logic [3:0]   band_needed;
    logic         row_last;
    logic         stream_last;
    logic [7:0]   position;
    logic         first_row_end;
    logic         needs_above;
    logic [7:0]   wait_position;
    logic [4:1]   column;
    logic         slot;
    logic [3:0]   group;
    logic [10:0]  lb_group;
    logic [15:0]  read_rows;
    logic [15:0]  write_rows;
    logic         lb_read;
    logic         lb_write;
    logic         read_double;
    logic         write_double;
    logic         chroma;
    logic         subsampled;
    lane_params_t params;
  } item_t;

  // A group window between issue and write-back
  typedef struct packed {
    logic [1:0]   buffer;
    logic         slot;
    logic [3:0]   group;
    logic [3:0]   unit_row;
    logic [15:0]  write_rows;
    logic         write_double;
    logic         lb_write;
    logic [10:0]  lb_group;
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
  // Windows of the two cursors
  // ==========================================================================

  // Cursor 0 decodes the even unit rows of a window and cursor 1 the odd
  // ones. The even cursor starts each window and the odd cursor takes a
  // copy of its context when it has finished the window before.
  ctu_context_t next_context;
  logic [2:0]   next_window;
  logic [2:0]   copy_lag;
  logic         copy_ready;
  logic         window_start;
  logic         odd_start;

  // verilator lint_off UNUSEDSIGNAL
  ctu_context_t [1:0] window;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]         window_active;
  logic [1:0][2:0]    window_index;
  logic [1:0][4:0]    window_groups;
  logic [1:0][4:0]    unit_rows;
  logic [1:0][6:0]    window_ctu;
  logic [1:0][10:0]   window_base;
  logic [1:0]         row_order;
  logic [1:0][3:0]    unit_row;
  logic [1:0][4:0]    window_group;
  logic [1:0][7:0]    position;
  logic [1:0]         decode_load;
  logic [1:0]         decode_last;
  logic [1:0]         row_end;

  // The copy's window count comes from the output unit at the far side of
  // the floorplan and is registered here first. It only counts up, so the
  // registered count is at most one behind and the wait only lengthens.
  logic [2:0] copied_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copied_seen <= '0;
    end else begin
      copied_seen <= copied_windows;
    end
  end

  assign next_context = context_entry[context_read];
  assign copy_lag     = next_window - copied_seen;

  // Rows 60 to 63 above must be in the line buffer: the window above is at
  // least two windows back, or one when the picture is one CTU wide. The
  // even cursor stays at most one window ahead of the odd cursor.
  assign copy_ready     = next_context.first_row |
                          (copy_lag <= ((next_context.first_in_row & next_context.last_in_row) ? 3'd0 : 3'd1));
  assign window_valid   = !window_active[0] & (context_count != 2'd0) & copy_ready &
                          (window_index[1] == window_index[0]);
  assign window_context = next_context;
  assign window_start   = window_valid & window_ready;
  assign context_pop    = window_start;
  assign odd_start      = !window_active[1] & (window_index[1] != window_index[0]);

  for (genvar s = 0; s < 2; s++) begin : gen_cursor
    logic start;

    assign start          = (s == 0) ? window_start : odd_start;
    assign row_end[s]     = window_group[s] == window_groups[s] - 5'd1;
    assign decode_last[s] = (unit_row[s] == 4'(unit_rows[s] - 5'd2 + 5'(s))) & row_end[s];

    // A window that is not the first in its row starts two groups left of
    // its CTU, at group 14 of the CTU before
    assign window_base[s] = {window_ctu[s], {3{!window[s].first_in_row}}, 1'b0};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_active[s] <= 1'b0;
        window_index[s]  <= '1;
        window_groups[s] <= '0;
        unit_rows[s]     <= '0;
        row_order[s]     <= 1'b0;
        unit_row[s]      <= '0;
        window_group[s]  <= '0;
        position[s]      <= '0;
      end else if (start) begin
        window_active[s] <= 1'b1;
        unit_row[s]      <= 4'(s);
        window_group[s]  <= '0;
        position[s]      <= '0;
        if (s == 0) begin
          window_index[s]  <= next_window;
          window_groups[s] <= (next_context.first_in_row ? 5'd0 : 5'd2) +
                              (next_context.last_in_row ? next_context.groups : next_context.groups - 5'd2);
          unit_rows[s]     <= 5'(next_context.rows[6:2]);
          row_order[s]     <= (next_context.first_in_row ? 5'd0 : 5'd2) +
                              (next_context.last_in_row ? next_context.groups : next_context.groups - 5'd2) < 5'd8;
        end else begin
          window_index[s]  <= window_index[0];
          window_groups[s] <= window_groups[0];
          unit_rows[s]     <= unit_rows[0];
          row_order[s]     <= row_order[0];
        end
      end else if (decode_load[s]) begin
        position[s] <= position[s] + 8'd1;
        if (decode_last[s]) begin
          window_active[s] <= 1'b0;
        end
        if (row_end[s]) begin
          window_group[s] <= '0;
          unit_row[s]     <= unit_row[s] + 4'd2;
        end else begin
          window_group[s] <= window_group[s] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        if (s == 0) begin
          window[s]      <= next_context;
          window_ctu[s]  <= next_context.first_in_row ? 7'd0 : next_context.ctu_x - 7'd1;
        end else begin
          window[s]      <= window[0];
          window_ctu[s]  <= window_ctu[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_window <= '0;
    end else if (window_start) begin
      next_window <= next_window + 3'd1;
    end
  end

  // ==========================================================================
  // Edge records, two entries for each stream
  // ==========================================================================

  logic [1:0]         stream_valid;
  logic [1:0]         stream_ready;
  edge_record_t [1:0] stream_record;
  edge_record_t [1:0] record;
  logic [1:0][1:0]    record_count;

  assign stream_valid     = {hrec_odd_valid, hrec_even_valid};
  assign stream_record    = {hrec_odd, hrec_even};
  assign hrec_even_ready  = stream_ready[0];
  assign hrec_odd_ready   = stream_ready[1];

  for (genvar s = 0; s < 2; s++) begin : gen_records
    edge_record_t [1:0] entry;
    logic               write;
    logic               read;
    logic               push;

    assign stream_ready[s] = record_count[s] != 2'd2;
    assign push            = stream_valid[s] & stream_ready[s];
    assign record[s]       = entry[read];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_count[s] <= '0;
        write           <= 1'b0;
        read            <= 1'b0;
      end else begin
        if (push) begin
          write <= ~write;
        end
        if (decode_load[s]) begin
          read <= ~read;
        end
        record_count[s] <= record_count[s] + 2'(push) - 2'(decode_load[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write] <= stream_record[s];
      end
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

  item_t [1:0]  candidate;
  logic  [1:0]  candidate_valid;
  logic  [1:0]  candidate_take;
  logic  [1:0]  decode_stray;

  for (genvar s = 0; s < 2; s++) begin : gen_decode
    item_t decoded;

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
      logic [7:0]  row_start;

      len_p   = (record[s].ctb_boundary && record[s].y_len_p > 3'd3) ? 3'd3 : record[s].y_len_p;
      reach_p = (len_p < 3'd2) ? 3'd2 : len_p;
      reach_q = (record[s].y_len_q < 3'd2) ? 3'd2 : record[s].y_len_q;

      read_all  = '0;
      write_all = '0;
      if (record[s].y_enable) begin
        read_all  = read_all  | row_range(5'd7 - 5'(reach_p), 5'd8 + 5'(reach_q));
        write_all = write_all | row_range(5'd8 - 5'(len_p), 5'd7 + 5'(record[s].y_len_q));
      end
      if (record[s].cb_enable || record[s].cr_enable) begin
        read_all  = read_all  | row_range(record[s].ctb_boundary ? 5'd6 : 5'd4, 5'd11);
        write_all = write_all | row_range(record[s].ctb_boundary ? 5'd7 : 5'd5, 5'd10);
      end

      // Working-store rows lie inside the CTU; rows above it come from the
      // line buffer at the first unit row
      for (int w = 0; w < 16; w++) begin
        y            = {2'b00, unit_row[s], 2'b00} - 8'd8 + 8'(w);
        store_row[w] = !y[7] && (y < 8'(window[s].rows));
        lb_row[w]    = (unit_row[s] == 4'd0) && !window[s].first_row && (w >= 4) && (w < 8);
      end

      previous  = !window[s].first_in_row && (window_group[s] < 5'd2);
      own_group = 4'(window_group[s] - (window[s].first_in_row ? 5'd0 : 5'd2));
      row_start = position[s] - 8'(window_group[s]);

      decoded.active       = record[s].y_enable | record[s].cb_enable | record[s].cr_enable;
      decoded.window       = window_index[s];
      decoded.unit_row     = unit_row[s];
      decoded.band_needed  = (5'(unit_row[s]) + 5'd1 < unit_rows[s]) ? unit_row[s] + 4'd1 : 4'(unit_rows[s] - 5'd1);
      decoded.row_last     = row_end[s];
      decoded.stream_last  = decode_last[s];
      decoded.position     = position[s];
      decoded.first_row_end = (s == 0) && (unit_row[s] == 4'd0) && row_end[s];
      decoded.needs_above  = (s == 0) && (unit_row[s] != 4'd0);
      if (s == 0) begin
        decoded.wait_position = row_order[s] ? row_start : position[s] - 8'(window_groups[s]) + 8'd1;
      end else begin
        decoded.wait_position = row_order[s] ? row_start + 8'(window_groups[s]) - 8'd1 : position[s] + 8'd4;
      end
      decoded.column       = window_group[s][4:1];
      decoded.slot         = previous ? ~window_index[s][0] : window_index[s][0];
      decoded.group        = previous ? {3'b111, window_group[s][0]} : own_group;
      decoded.lb_group     = window_base[s] + 11'(window_group[s]);
      decoded.read_rows    = read_all & store_row;
      decoded.write_rows   = write_all & store_row;
      decoded.lb_read      = (read_all & lb_row) != '0;
      decoded.lb_write     = (write_all & lb_row) != '0;
      decoded.read_double  = ((read_all & store_row) & ((read_all & store_row) >> 8) & 16'h00FF) != '0;
      decoded.write_double = ((write_all & store_row) & ((write_all & store_row) >> 8) & 16'h00FF) != '0;
      decoded.chroma       = record[s].cb_enable | record[s].cr_enable;
      decode_stray[s]      = (read_all & ~store_row & ~lb_row) != '0;
      decoded.subsampled   = window[s].format_422;

      decoded.params.ctb_boundary     = record[s].ctb_boundary;
      decoded.params.y_enable         = record[s].y_enable;
      decoded.params.y_len_p          = len_p;
      decoded.params.y_len_q          = record[s].y_len_q;
      decoded.params.y_beta           = record[s].y_beta;
      decoded.params.y_tc             = record[s].y_tc;
      decoded.params.y_no_p           = record[s].y_no_p;
      decoded.params.y_no_q           = record[s].y_no_q;
      decoded.params.chroma[0].enable = record[s].cb_enable;
      decoded.params.chroma[0].long_p = record[s].cb_long_p;
      decoded.params.chroma[0].long_q = record[s].cb_long_q;
      decoded.params.chroma[0].beta   = record[s].cb_beta;
      decoded.params.chroma[0].tc     = record[s].cb_tc;
      decoded.params.chroma[0].no_p   = record[s].cb_no_p;
      decoded.params.chroma[0].no_q   = record[s].cb_no_q;
      decoded.params.chroma[1].enable = record[s].cr_enable;
      decoded.params.chroma[1].long_p = record[s].cr_long_p;
      decoded.params.chroma[1].long_q = record[s].cr_long_q;
      decoded.params.chroma[1].beta   = record[s].cr_beta;
      decoded.params.chroma[1].tc     = record[s].cr_tc;
      decoded.params.chroma[1].no_p   = record[s].cr_no_p;
      decoded.params.chroma[1].no_q   = record[s].cr_no_q;
    end

    assign decode_load[s] = window_active[s] & (record_count[s] != 2'd0) & (!candidate_valid[s] | candidate_take[s]);

    // Only the line-buffer group and the filter parameters go without
    // reset, because the flags, rows and positions steer the issue
    always_ff @(posedge clk) begin
      if (decode_load[s]) begin
        candidate[s]       <= decoded;
        candidate_valid[s] <= 1'b1;
      end else if (candidate_take[s]) begin
        candidate_valid[s] <= 1'b0;
      end
      if (!rst_n) begin
        candidate_valid[s]            <= 1'b0;
        candidate[s].active           <= 1'b0;
        candidate[s].window           <= '0;
        candidate[s].unit_row         <= '0;
        candidate[s].band_needed      <= '0;
        candidate[s].row_last         <= 1'b0;
        candidate[s].stream_last      <= 1'b0;
        candidate[s].position         <= '0;
        candidate[s].first_row_end    <= 1'b0;
        candidate[s].needs_above      <= 1'b0;
        candidate[s].wait_position    <= '0;
        candidate[s].column           <= '0;
        candidate[s].slot             <= 1'b0;
        candidate[s].group            <= '0;
        candidate[s].read_rows        <= '0;
        candidate[s].write_rows       <= '0;
        candidate[s].lb_read          <= 1'b0;
        candidate[s].lb_write         <= 1'b0;
        candidate[s].read_double      <= 1'b0;
        candidate[s].write_double     <= 1'b0;
        candidate[s].chroma           <= 1'b0;
        candidate[s].subsampled       <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Merge order
  // ==========================================================================

  // Each stream's last taken item: its window, its position plus one, and
  // whether it was the stream's last item of that window. After reset the
  // window before the first counts as finished.
  logic [1:0][2:0] taken_window;
  logic [1:0][7:0] taken_count;
  logic [1:0]      taken_all;
  logic [1:0]      order_ok;

  for (genvar s = 0; s < 2; s++) begin : gen_taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken_window[s] <= '1;
        taken_count[s]  <= '0;
        taken_all[s]    <= 1'b1;
      end else if (candidate_take[s]) begin
        taken_window[s] <= candidate[s].window;
        taken_count[s]  <= candidate[s].position + 8'd1;
        taken_all[s]    <= candidate[s].stream_last;
      end
    end
  end

  // An odd item waits for the even cursor to pass its wait position or to
  // take the window's last even item; an even item waits for the odd item
  // of its group in the unit row above (or the whole row above in
  // unit-row order), and the last even item of a window's first unit row
  // for the odd cursor to finish the window before
  always_comb begin
    logic [2:0] window_even;
    logic [2:0] window_odd;
    window_even = candidate[0].window;
    window_odd  = candidate[1].window;
    order_ok[1] = (taken_window[0] == window_odd + 3'd1) ||
                  ((taken_window[0] == window_odd) && (taken_all[0] || (taken_count[0] > candidate[1].wait_position)));
    order_ok[0] = (!candidate[0].needs_above ||
                   ((taken_window[1] == window_even) && (taken_count[1] >= candidate[0].wait_position))) &&
                  (!candidate[0].first_row_end ||
                   (taken_window[1] == window_even) ||
                   ((taken_window[1] == window_even - 3'd1) && taken_all[1]));
  end

  // ==========================================================================
  // Vertical pass progress
  // ==========================================================================

  logic [2:0] vertical_count;
  logic [3:0] vertical_band;
  logic [1:0] gate_open;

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
  always_comb begin
    logic [2:0] lead;
    for (int s = 0; s < 2; s++) begin
      lead         = vertical_count - 3'd1 - candidate[s].window;
      gate_open[s] = ((lead != 3'd0) && (lead < 3'd4)) ||
                     ((lead == 3'd0) && (vertical_band >= candidate[s].band_needed));
    end
  end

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
  logic                 pace;
  logic                 issue_parity;
  logic [1:0]           issue_buffer;
  logic [1:0]           reserve;
  logic [1:0]           lane_free;
  logic                 marker_full;
  logic [1:0]           hazard;
  logic                 choosing;
  logic                 choose_slot;
  logic [3:0]           choose_group;
  logic                 writing;
  logic                 write_slot;
  logic [3:0]           write_group;
  logic [1:0]           can_issue;
  logic [1:0]           can_skip;
  logic                 issue_stream;
  logic                 last_stream;
  logic                 skip_stream;
  logic                 skip_turn;
  logic                 item_issue;
  logic                 item_skip;
  // verilator lint_off UNUSEDSIGNAL
  item_t                pending;
  item_t                skipped;
  // verilator lint_on UNUSEDSIGNAL

  // Reads of a new window start at rotation 0 or 4, decided two cycles ahead
  assign decision = next_rotation[1:0] == 2'd3;

  // Rows written by a window of the same column group must be in the bank
  always_comb begin
    // verilator lint_off UNUSEDSIGNAL
    flight_t entry;
    // verilator lint_on UNUSEDSIGNAL
    for (int s = 0; s < 2; s++) begin
      hazard[s] = (choosing && (choose_slot == candidate[s].slot) && (choose_group == candidate[s].group)) ||
                  (writing && (write_slot == candidate[s].slot) && (write_group == candidate[s].group));
      for (int e = 0; e < FLIGHT; e++) begin
        entry = flight[e];
        if (flight_valid[e] && entry.slot == candidate[s].slot && entry.group == candidate[s].group) begin
          hazard[s] = 1'b1;
        end
      end
    end
  end

  // One lane in 4:4:4 takes an item's chroma lines in eight cycles, so the
  // next item with chroma lines must start its lines eight cycles later.
  // The choice is made between the heads that can issue in this slot, so
  // that a held head never blocks the other stream.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      lane_free[s] = !candidate[s].chroma || (reserve <= {1'b0, candidate[s].read_double} + 2'd1);
      can_issue[s] = candidate_valid[s] & candidate[s].active & order_ok[s] & !hazard[s] & lane_free[s] & gate_open[s];
    end
  end

  assign item_issue   = decision & !pace & (flight_count != 4'(FLIGHT)) & (can_issue != 2'b00);
  assign issue_stream = (can_issue == 2'b11) ? !last_stream : can_issue[1];
  assign pending      = candidate[issue_stream];

  // Skipped items take their place in the order but need no slot
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      can_skip[s] = candidate_valid[s] & !candidate[s].active & order_ok[s] & gate_open[s] &
                    (!candidate[s].row_last | !marker_full);
    end
  end

  assign item_skip   = can_skip != 2'b00;
  assign skip_stream = (can_skip == 2'b11) ? skip_turn : can_skip[1];
  assign skipped     = candidate[skip_stream];

  for (genvar s = 0; s < 2; s++) begin : gen_take
    assign candidate_take[s] = (item_issue & (issue_stream == 1'(s))) | (item_skip & (skip_stream == 1'(s)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= 1'b1;
      skip_turn   <= 1'b0;
    end else begin
      if (item_issue) begin
        last_stream <= issue_stream;
      end
      if (item_skip) begin
        skip_turn <= !skip_stream;
      end
    end
  end

  // Pacing in frames of four cycles: the next item may start when the
  // reads of this one end. Write-backs queue behind, since no item writes
  // a row that it does not read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace         <= 1'b0;
      issue_parity <= 1'b0;
      issue_buffer <= '0;
    end else if (item_issue) begin
      pace         <= pending.read_double;
      issue_parity <= ~issue_parity;
      issue_buffer <= issue_buffer + 2'd1;
    end else if (decision) begin
      pace <= 1'b0;
    end
  end

  // Frames until the chroma lane is free, counted from the next decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve <= '0;
    end else if (item_issue && pending.chroma && (LANES == 1) && !pending.subsampled) begin
      reserve <= {1'b0, pending.read_double} + 2'd2;
    end else if (decision && reserve != 2'd0) begin
      reserve <= reserve - 2'd1;
    end
  end

  // ==========================================================================
  // Windows in flight, in issue order
  // ==========================================================================

  assign flight_push = item_issue;

  always_comb begin
    flight_entry              = '0;
    flight_entry.buffer       = issue_buffer;
    flight_entry.slot         = pending.slot;
    flight_entry.group        = pending.group;
    flight_entry.unit_row     = pending.unit_row;
    flight_entry.write_rows   = pending.write_rows;
    flight_entry.write_double = pending.write_double;
    flight_entry.lb_write     = pending.lb_write;
    flight_entry.lb_group     = pending.lb_group;
    flight_entry.subsampled   = pending.subsampled;
    flight_entry.row_last     = pending.row_last;
    flight_entry.window_last  = pending.stream_last & issue_stream;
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
        flight[e].buffer       <= '0;
        flight[e].slot         <= 1'b0;
        flight[e].group        <= '0;
        flight[e].unit_row     <= '0;
        flight[e].write_rows   <= '0;
        flight[e].write_double <= 1'b0;
        flight[e].lb_write     <= 1'b0;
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
  logic [1:0]   read_buffer;
  logic         read_slot;
  logic [3:0]   read_group;
  logic [3:0]   read_unit_row;
  logic [15:0]  read_rows;
  logic         read_double;
  logic         read_lb;
  logic [10:0]  read_lb_group;
  logic         read_chroma;
  logic         read_subsampled;
  lane_params_t read_params;
  logic         read_last;

  assign read_last = reading & (read_step == (read_double ? 3'd7 : 3'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading          <= 1'b0;
      read_step        <= '0;
      read_parity      <= 1'b0;
      read_buffer      <= '0;
      read_group       <= '0;
      read_unit_row    <= '0;
      read_rows        <= '0;
      read_double      <= 1'b0;
      read_lb          <= 1'b0;
      read_chroma      <= 1'b0;
      read_subsampled  <= 1'b0;
    end else if (item_issue) begin
      reading          <= 1'b1;
      read_step        <= '0;
      read_parity      <= issue_parity;
      read_buffer      <= issue_buffer;
      read_group       <= pending.group;
      read_unit_row    <= pending.unit_row;
      read_rows        <= pending.read_rows;
      read_double      <= pending.read_double;
      read_lb          <= pending.lb_read;
      read_chroma      <= pending.chroma;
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
  logic [1:0][2:0]  read_request_octet;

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
      read_request_octet[j] = y[5:3];
    end
  end

  // Tags of reads in flight: valid and row bits 3 and 2 per port, whose
  // first stage is the port's valid register. Row bits 1 and 0 are the same
  // for both ports, and the parity travels in read_parity_tag.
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
  // chroma line. The parity of each read travels alongside it, and the feed
  // takes it from the same delay line.
  logic       lb_parity;
  logic [6:1] read_parity_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_read_valid   <= 1'b0;
      read_parity_tag <= '0;
    end else begin
      lb_read_valid   <= reading & (read_step == 3'd1) & read_lb;
      read_parity_tag <= {read_parity_tag[5:1], read_parity};
    end
  end

  always_ff @(posedge clk) begin
    if (reading && read_step == 3'd1 && read_lb) begin
      lb_read_group <= read_lb_group;
    end
  end

  assign lb_parity = read_parity_tag[6];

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
    tag_a = {read_tag[0][4][2], read_parity_tag[5], read_tag[0][4][1:0], read_tag_row[4]};
    tag_b = {read_tag[1][4][2], read_parity_tag[5], read_tag[1][4][1:0], read_tag_row[4]};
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

  // Luma feed: four cycles, starting when the last read has returned
  logic [4:0]         feed_start;
  lane_params_t [1:0] params;
  logic [1:0][1:0]    params_buffer;
  logic [1:0]         params_chroma;
  logic [1:0]         params_subsampled;
  logic               feeding;
  logic               feed_parity;
  logic [1:0]         feed_buffer;
  logic [1:0]         feed_step;
  logic               feed_last;
  lane_params_t       feed_params;
  logic               feed_chroma;
  logic               feed_subsampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_start        <= '0;
      params_buffer     <= '0;
      params_chroma     <= '0;
      params_subsampled <= '0;
    end else begin
      feed_start[0] <= read_last;
      for (int s = 1; s < 5; s++) begin
        feed_start[s] <= feed_start[s - 1];
      end
      if (read_last) begin
        params_buffer[read_parity]     <= read_buffer;
        params_chroma[read_parity]     <= read_chroma;
        params_subsampled[read_parity] <= read_subsampled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      params[read_parity] <= read_params;
    end
  end

  assign feed_last = feeding & (feed_step == 2'd3);

  // The parameters are copied at the start, because the next window of the
  // same parity rewrites them before this feed ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding         <= 1'b0;
      feed_parity     <= 1'b0;
      feed_buffer     <= '0;
      feed_step       <= '0;
      feed_chroma     <= 1'b0;
      feed_subsampled <= 1'b0;
    end else if (feed_start[4]) begin
      feeding         <= 1'b1;
      feed_parity     <= read_parity_tag[5];
      feed_buffer     <= params_buffer[read_parity_tag[5]];
      feed_step       <= '0;
      feed_chroma     <= params_chroma[read_parity_tag[5]];
      feed_subsampled <= params_subsampled[read_parity_tag[5]];
    end else if (feed_last) begin
      feeding <= 1'b0;
    end else if (feeding) begin
      feed_step <= feed_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_start[4]) begin
      feed_params <= params[read_parity_tag[5]];
    end
  end

  // Chroma feed: one cycle behind the luma feed, four cycles, or eight with
  // one lane in 4:4:4, where the Cr lines overlap the next item's luma lines
  logic                 chroma_begin;
  logic                 chroma_feeding;
  logic                 chroma_parity;
  logic [1:0]           chroma_buffer;
  logic [2:0]           chroma_step;
  logic                 chroma_double;
  logic                 chroma_final;
  chroma_params_t [1:0] chroma_params;
  logic                 chroma_ctb_boundary;
  logic                 chroma_subsampled;
  logic                 stage_lines;

  assign chroma_begin = feeding & (feed_step == 2'd0) & feed_chroma;
  assign chroma_final = chroma_feeding & (chroma_step == (chroma_double ? 3'd7 : 3'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chroma_feeding    <= 1'b0;
      chroma_parity     <= 1'b0;
      chroma_buffer     <= '0;
      chroma_step       <= '0;
      chroma_double     <= 1'b0;
      chroma_subsampled <= 1'b0;
    end else if (chroma_begin) begin
      chroma_feeding    <= 1'b1;
      chroma_parity     <= feed_parity;
      chroma_buffer     <= feed_buffer;
      chroma_step       <= '0;
      chroma_double     <= (LANES == 1) && !feed_subsampled;
      chroma_subsampled <= feed_subsampled;
    end else if (chroma_final) begin
      chroma_feeding <= 1'b0;
    end else if (chroma_feeding) begin
      chroma_step <= chroma_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_begin) begin
      chroma_params       <= feed_params.chroma;
      chroma_ctb_boundary <= feed_params.ctb_boundary;
    end
  end

  assign stage_lines = (LANES == 1) & chroma_double & chroma_step[2];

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
        chroma_feed[n]      = chroma_feeding && (!chroma_subsampled || !chroma_step[0]);
        chroma_last_line[n] = chroma_step[1:0] == (chroma_subsampled ? 2'd2 : 2'd3);
      end else if (chroma_subsampled) begin
        chroma_plane[n]     = chroma_step[0];
        chroma_pixel[n]     = {chroma_step[1], 1'b0};
        chroma_feed[n]      = chroma_feeding;
        chroma_last_line[n] = chroma_step[1:0] == 2'd3;
      end else begin
        chroma_plane[n]     = chroma_step[2];
        chroma_pixel[n]     = chroma_step[1:0];
        chroma_feed[n]      = chroma_feeding;
        chroma_last_line[n] = chroma_step == 3'd7;
      end
    end
  end

  // Staging load in the cycle of the last Cb line, four cycles after the
  // first luma line, and the copy into the output buffer two cycles later,
  // when the first luma result lands there
  logic [2:0]       stage_pipe;
  logic [2:0]       stage_parity;
  logic [2:0][1:0]  stage_buffer;
  logic [2:0]       stage_inner;
  logic             stage_cr;
  logic [2:0]       stage_held;
  logic             stage_load;
  logic             copy_valid;
  logic [1:0]       copy_buffer;
  logic             copy_inner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pipe   <= '0;
      stage_parity <= '0;
      stage_buffer <= '0;
      stage_inner  <= '0;
      stage_cr     <= 1'b0;
      stage_held   <= '0;
    end else begin
      stage_pipe[0]   <= feeding & (feed_step == 2'd3);
      stage_cr        <= feed_chroma & (LANES == 1) & !feed_subsampled;
      stage_parity[0] <= feed_parity;
      stage_buffer[0] <= feed_buffer;
      stage_inner[0]  <= !feed_chroma;
      for (int s = 1; s < 3; s++) begin
        stage_pipe[s]   <= stage_pipe[s - 1];
        stage_parity[s] <= stage_parity[s - 1];
        stage_buffer[s] <= stage_buffer[s - 1];
        stage_inner[s]  <= stage_inner[s - 1];
      end
      if (stage_load) begin
        stage_held <= stage_cr ? 3'd3 : 3'd1;
      end else if (stage_held != 3'd0) begin
        stage_held <= stage_held - 3'd1;
      end
    end
  end

  assign stage_load  = stage_pipe[0];
  assign copy_valid  = stage_pipe[2];
  assign copy_buffer = stage_buffer[2];
  assign copy_inner  = stage_inner[2];

  logic [159:0]           luma_line;
  logic [159:0]           luma_first;
  logic [159:0]           luma_last;
  logic [LANES-1:0][79:0] chroma_line;
  logic [LANES-1:0][79:0] chroma_first;
  logic [LANES-1:0][79:0] chroma_last;
  logic [1:0][3:0][13:0][9:0] staged;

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
    .luma_column  (feed_step),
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
    .stage_lines  (stage_lines),
    .stage_load   (stage_load),
    .stage_parity (stage_parity[0]),
    .staged       (staged)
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
    .in_valid  (feeding),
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
    .in_tag    ({feed_buffer, feed_step}),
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
      .in_tag          ({chroma_buffer, chroma_plane[n], chroma_pixel[n], chroma_last_line[n]}),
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

  logic [LANES-1:0][1:0] chroma_out_buffer;
  logic [LANES-1:0]      chroma_out_plane;
  logic [LANES-1:0][1:0] chroma_out_pixel;
  logic [LANES-1:0]      chroma_out_last;
  logic [3:0]            complete;
  logic [3:0]            complete_clear;
  logic [1:0]            write_buffer;
  logic [3:0]            write_window;
  logic [3:0][3:0]       write_pick;
  logic                  write_subsampled;
  logic [1:0][1:0]       write_request_high;
  logic [1:0][119:0]     write_beat;
  logic [239:0]          write_lb_word;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      chroma_out_buffer[n] = chroma_out_tag[n][5:4];
      chroma_out_plane[n]  = chroma_out_tag[n][3];
      chroma_out_pixel[n]  = chroma_out_tag[n][2:1];
      chroma_out_last[n]   = chroma_out_tag[n][0];
    end
  end

  dbf_horizontal_output #(
    .LANES (LANES)
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .luma_valid    (luma_out_valid),
    .luma_line     (luma_out_line),
    .luma_buffer   (luma_out_tag[3:2]),
    .luma_column   (luma_out_tag[1:0]),
    .chroma_valid  (chroma_out_valid),
    .chroma_line   (chroma_out_line),
    .chroma_buffer (chroma_out_buffer),
    .chroma_plane  (chroma_out_plane),
    .chroma_pixel  (chroma_out_pixel),
    .chroma_last   (chroma_out_last),
    .copy_valid    (copy_valid),
    .copy_buffer   (copy_buffer),
    .copy_inner    (copy_inner),
    .staged        (staged),
    .complete      (complete),
    .clear         (complete_clear),
    .write_window  (write_window),
    .write_pick    (write_pick),
    .subsampled    (write_subsampled),
    .write_high    (write_request_high),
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
  logic [1:0]      choose_buffer;
  logic [3:0]      choose_unit_row;
  logic [15:0]     choose_rows;
  logic            choose_double;
  logic            choose_lb;
  logic [10:0]     choose_lb_group;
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

  // A write-back starts as soon as its item is complete and the previous
  // one has ended: the item four places behind may land its first result
  // in this buffer in the last cycle of the write-back
  assign write_start    = head_valid & complete[head.buffer] & !choosing;
  assign flight_pop     = write_start;
  assign complete_clear = {4{write_start}} & (4'd1 << head.buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choosing           <= 1'b0;
      choose_step        <= '0;
      choose_buffer      <= '0;
      choose_slot        <= 1'b0;
      choose_group       <= '0;
      choose_unit_row    <= '0;
      choose_rows        <= '0;
      choose_double      <= 1'b0;
      choose_lb          <= 1'b0;
      choose_subsampled  <= 1'b0;
      choose_row_last    <= 1'b0;
      choose_window_last <= 1'b0;
    end else if (write_start) begin
      choosing           <= 1'b1;
      choose_step        <= 3'd1;
      choose_buffer      <= head.buffer;
      choose_slot        <= head.slot;
      choose_group       <= head.group;
      choose_unit_row    <= head.unit_row;
      choose_rows        <= head.write_rows;
      choose_double      <= head.write_double;
      choose_lb          <= head.lb_write;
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
      source.buffer       = choose_buffer;
      source.slot         = choose_slot;
      source.group        = choose_group;
      source.unit_row     = choose_unit_row;
      source.write_rows   = choose_rows;
      source.write_double = choose_double;
      source.lb_write     = choose_lb;
      source.lb_group     = choose_lb_group;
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
  logic [1:0][2:0] choice_octet;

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
      choice_octet[j]   = y[5:3];
    end
  end

  // Data stage
  logic [1:0]       write_request;
  logic [1:0][2:0]  write_request_octet;
  logic [2:0]       write_step;
  logic             write_lb;
  logic             write_lb_pending;
  logic [10:0]      write_lb_group;
  logic             write_row_last;
  logic             write_window_last;
  logic             write_last;
  logic             write_final;

  always_ff @(posedge clk) begin
    writing               <= source_active;
    write_request         <= choice_request;
    write_request_high[0] <= choice_row[0][3:2];
    write_request_high[1] <= choice_row[1][3:2];
    write_request_octet   <= choice_octet;
    write_step            <= source_step;
    write_buffer          <= source.buffer;
    write_window          <= 4'd1 << source.buffer;
    write_slot            <= source.slot;
    write_group           <= source.group;
    write_lb              <= source.lb_write;
    write_lb_group        <= source.lb_group;
    write_subsampled      <= source.subsampled;
    write_row_last        <= source.row_last;
    write_window_last     <= source.window_last;
    write_last            <= source_last;
    if (!rst_n) begin
      writing           <= 1'b0;
      write_request     <= '0;
      write_step        <= '0;
      write_buffer      <= '0;
      write_slot        <= 1'b0;
      write_group       <= '0;
      write_lb          <= 1'b0;
      write_row_last    <= 1'b0;
      write_window_last <= 1'b0;
      write_last        <= 1'b0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_write_pick
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        write_pick[b][l] <= (source.buffer == 2'(b)) && (choice_row[0][1:0] == 2'(l));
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

  // ==========================================================================
  // Crossbar port registers
  // ==========================================================================

  // Each port's address is {slot, row bits 5 to 3, group}, and both ports
  // of a pass share the slot and the group
  logic              read_port_slot;
  logic [3:0]        read_port_group;
  logic [1:0][2:0]   read_port_octet;
  logic [1:0]        write_port_valid;
  logic              write_port_slot;
  logic [3:0]        write_port_group;
  logic [1:0][2:0]   write_port_octet;
  logic [1:0][119:0] write_port_data;
  logic [1:0]        write_data_clk;

  always_ff @(posedge clk) begin
    read_port_slot   <= read_slot;
    read_port_group  <= read_group;
    read_port_octet  <= read_request_octet;
    write_port_valid <= write_request;
    write_port_slot  <= write_slot;
    write_port_group <= write_group;
    write_port_octet <= write_request_octet;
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
  assign req_address = {write_port_slot, write_port_octet[1], write_port_group,
                        read_port_slot, read_port_octet[1], read_port_group,
                        write_port_slot, write_port_octet[0], write_port_group,
                        read_port_slot, read_port_octet[0], read_port_group};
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
      if (item_skip && skipped.row_last) begin
        marker[marker_write] <= {skipped.stream_last & skip_stream, issued_count};
        marker_write         <= marker_write + 3'd1;
      end
      if (marker_pop) begin
        marker_read <= marker_read + 3'd1;
      end
      marker_count  <= marker_count + 4'(item_skip & skipped.row_last) - 4'(marker_pop);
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

  logic chroma_into_write;

  always_comb begin
    chroma_into_write = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      chroma_into_write = chroma_into_write | (chroma_out_valid[n] & (chroma_out_buffer[n] == write_buffer));
    end
  end

  // Lane inputs as they should come out, LATENCY cycles later
  logic [LUMA_LATENCY:1][LUMA_TAG:0]     luma_expect;
  logic [CHROMA_LATENCY:1][CHROMA_TAG:0] chroma_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_expect   <= '0;
      chroma_expect <= '0;
    end else begin
      luma_expect[1]   <= {feeding, feed_buffer, feed_step};
      chroma_expect[1] <= {chroma_feed[0], chroma_buffer, chroma_plane[0], chroma_pixel[0], chroma_last_line[0]};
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
      for (int s = 0; s < 2; s++) begin
        assert (!(decode_load[s] && decode_stray[s]))
          else $error("edge record at unit row %0d group %0d needs rows outside the CTU", unit_row[s], window_group[s]);
      end
      assert (luma_lane_valid == luma_expect[LUMA_LATENCY][LUMA_TAG] &&
              (!luma_lane_valid || luma_lane_tag == luma_expect[LUMA_LATENCY][LUMA_TAG-1:0]))
        else $error("luma lane latency differs from LUMA_LATENCY %0d", LUMA_LATENCY);
      assert (chroma_lane_valid[0] == chroma_expect[CHROMA_LATENCY][CHROMA_TAG] &&
              (!chroma_lane_valid[0] || chroma_lane_tag[0] == chroma_expect[CHROMA_LATENCY][CHROMA_TAG-1:0]))
        else $error("chroma lane latency differs from CHROMA_LATENCY %0d", CHROMA_LATENCY);

      // A result or copy must not land in the output buffer that is being
      // written back
      assert (!(writing && !write_final && luma_out_valid && luma_out_tag[3:2] == write_buffer))
        else $error("luma result overwrites an output buffer during its write-back");
      assert (!(writing && !write_final && chroma_into_write))
        else $error("chroma result overwrites an output buffer during its write-back");
      assert (!(writing && !write_final && copy_valid && copy_buffer == write_buffer))
        else $error("chroma copy overwrites an output buffer during its write-back");

      // One item's chroma lines at a time, and the staging register kept
      // until its last Cr line or copy
      assert (!(chroma_begin && chroma_feeding && !chroma_final))
        else $error("chroma lines of two items meet in the chroma lane");
      assert (!(stage_load && stage_held != 3'd0))
        else $error("chroma staging register loaded while still in use");
    end
  end

  // Items of one group are taken in unit-row order, in each of the two
  // windows that the cursors can be in, and unit rows finish in order
  // verilator lint_off UNUSEDSIGNAL
  item_t      taken_item;
  // verilator lint_on UNUSEDSIGNAL
  logic       taken_row_last;
  logic       taken_window_last;
  logic [4:0] taken_column [2];
  logic [3:0] group_row [2][18];
  logic [2:0] finish_window;
  logic [3:0] finish_row;

  always_comb begin
    taken_item = candidate[0];
    if (candidate_take[1] && candidate[1].row_last) begin
      taken_item = candidate[1];
    end
    taken_row_last    = (candidate_take[0] & candidate[0].row_last) | (candidate_take[1] & candidate[1].row_last);
    taken_window_last = candidate_take[1] & candidate[1].row_last & candidate[1].stream_last;
    for (int s = 0; s < 2; s++) begin
      taken_column[s] = {candidate[s].column, candidate[s].group[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_window <= '0;
      finish_row    <= '0;
    end else if (taken_row_last) begin
      finish_window <= taken_window_last ? finish_window + 3'd1 : finish_window;
      finish_row    <= taken_window_last ? 4'd0 : finish_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (candidate_take[s]) begin
        group_row[candidate[s].window[0]][taken_column[s]] <= candidate[s].unit_row;
      end
    end
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        if (candidate_take[s]) begin
          assert (candidate[s].unit_row == 4'd0 ||
                  group_row[candidate[s].window[0]][taken_column[s]] == candidate[s].unit_row - 4'd1)
            else $error("item of unit row %0d group %0d taken before the unit row above",
                        candidate[s].unit_row, taken_column[s]);
        end
      end
      assert (!(candidate_take == 2'b11 && candidate[0].row_last && candidate[1].row_last))
        else $error("two unit rows finish in one cycle");
      if (taken_row_last) begin
        assert (taken_item.window == finish_window && taken_item.unit_row == finish_row)
          else $error("unit row %0d of window %0d finishes out of order", taken_item.unit_row, taken_item.window);
      end
    end
  end

endmodule
