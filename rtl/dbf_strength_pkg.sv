// ---------------------------------------------------------------------------
// dbf_strength_pkg.sv : types, tables and QP arithmetic of the strength unit
// ---------------------------------------------------------------------------

package dbf_strength_pkg;

  // ==========================================================================
  // Unit parameters
  // ==========================================================================

  // Line-store entry, also the non-motion part of a P side
  typedef struct packed {
    logic       bdpcm_y;
    logic       bdpcm_c;
    logic       cbf_y;
    logic       cbf_cb;        // joint Cb-Cr residual included
    logic       cbf_cr;
    logic [6:0] qp_y;
    logic [6:0] qp_cb;         // chroma QP after table and offset
    logic [6:0] qp_cr;
  } line_entry_t;

  localparam int LINE_ENTRY_WIDTH = $bits(line_entry_t);
  localparam int LINE_SLOT_WIDTH  = 32;

  // Reference identifiers carry a valid bit above the four-bit picture
  // identifier. Unused lists are zero and their vectors are zero.
  typedef struct packed {
    logic [4:0]  ref0;
    logic [4:0]  ref1;
    logic [17:0] mv0_x;
    logic [17:0] mv0_y;
    logic [17:0] mv1_x;
    logic [17:0] mv1_y;
  } motion_t;

  // One unit as either side of an edge
  typedef struct packed {
    logic [1:0]  mode;
    line_entry_t line;
    motion_t     motion;
  } side_t;

  localparam int SIDE_WIDTH = $bits(side_t);

  // ==========================================================================
  // Edge records between the engine and the record stores
  // ==========================================================================

  // Beta and tC hold the table values before bit-depth scaling. Every field
  // of a component is zero when its enable is clear.
  typedef struct packed {
    logic       ctb_boundary;
    logic       no_q;
    logic       no_p;
    logic       long_q;
    logic       long_p;
    logic [8:0] cr_tc;
    logic [6:0] cr_beta;
    logic       cr_enable;
    logic [8:0] cb_tc;
    logic [6:0] cb_beta;
    logic       cb_enable;
    logic [8:0] y_tc;
    logic [6:0] y_beta;
    logic [2:0] y_len_q;
    logic [2:0] y_len_p;
    logic       y_enable;
  } stored_record_t;

  localparam int STORED_RECORD_WIDTH = $bits(stored_record_t);

  // ==========================================================================
  // Header and record position
  // ==========================================================================

  // Header bits 46 to 17, in the order of the header beat
  typedef struct packed {
    logic [4:0] tc_cr;
    logic [4:0] beta_cr;
    logic [4:0] tc_cb;
    logic [4:0] beta_cb;
    logic [4:0] tc_y;
    logic [4:0] beta_y;
  } offsets_t;

  // Position of a record in its CTU and the accesses that it makes
  typedef struct packed {
    logic       above;         // above-motion record, else unit record
    logic       tag;           // CTU parity, selects the header offsets
    logic [3:0] row;
    logic [3:0] column;        // unit column, or index of the above record
    logic       ctu_x_odd;
    logic [5:0] ctu_x_half;
    logic       read_top;
    logic       read_left;
    logic       write_top;
    logic       write_left;
    logic       write_line;
    logic       hold_line;
    logic       allowed_v;
    logic       allowed_h;
    logic       grid_v;
    logic       grid_h;
    logic       ctb_boundary;
    logic [7:0] horizontal_address;  // word in the half that row[0] selects
    logic       horizontal_own;      // own window word, else next window
  } record_info_t;

  // ==========================================================================
  // Threshold tables and QP arithmetic of the luma and chroma paths
  // ==========================================================================

  // Values from ITU-T H.266, section 8.8.3.6.2, entry 0 first. tC' is given
  // there for 10-bit samples and is used unscaled. beta' is scaled by 4 where
  // the record is expanded.
  localparam int BETA_ENTRIES = 64;
  localparam int TC_ENTRIES   = 66;

  localparam logic [7*BETA_ENTRIES-1:0] BETA_TABLE = {
     7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,
     7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,  7'd0,
     7'd6,  7'd7,  7'd8,  7'd9, 7'd10, 7'd11, 7'd12, 7'd13,
    7'd14, 7'd15, 7'd16, 7'd17, 7'd18, 7'd20, 7'd22, 7'd24,
    7'd26, 7'd28, 7'd30, 7'd32, 7'd34, 7'd36, 7'd38, 7'd40,
    7'd42, 7'd44, 7'd46, 7'd48, 7'd50, 7'd52, 7'd54, 7'd56,
    7'd58, 7'd60, 7'd62, 7'd64, 7'd66, 7'd68, 7'd70, 7'd72,
    7'd74, 7'd76, 7'd78, 7'd80, 7'd82, 7'd84, 7'd86, 7'd88
  };

  localparam logic [9*TC_ENTRIES-1:0] TC_TABLE = {
      9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,
      9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,   9'd0,
      9'd0,   9'd0,   9'd3,   9'd4,   9'd4,   9'd4,   9'd4,   9'd5,
      9'd5,   9'd5,   9'd5,   9'd7,   9'd7,   9'd8,   9'd9,  9'd10,
     9'd10,  9'd11,  9'd13,  9'd14,  9'd15,  9'd17,  9'd19,  9'd21,
     9'd24,  9'd25,  9'd29,  9'd33,  9'd36,  9'd41,  9'd45,  9'd51,
     9'd57,  9'd64,  9'd71,  9'd80,  9'd89, 9'd100, 9'd112, 9'd125,
    9'd141, 9'd157, 9'd177, 9'd198, 9'd222, 9'd250, 9'd280, 9'd314,
    9'd352, 9'd395
  };

  // Table lookups as a sum of decoded entries, which synthesizes to a small
  // read-only memory rather than a shifter
  function automatic logic [6:0] beta_prime(input logic [5:0] index);
    logic [6:0] value;
    value = '0;
    for (int i = 0; i < BETA_ENTRIES; i++) begin
      value = value | ({7{index == 6'(i)}} & BETA_TABLE[7*(BETA_ENTRIES-1-i) +: 7]);
    end
    return value;
  endfunction

  // The index is at most 65, being clipped
  function automatic logic [8:0] tc_prime(input logic [6:0] index);
    logic [8:0] value;
    value = '0;
    for (int i = 0; i < TC_ENTRIES; i++) begin
      value = value | ({9{index == 7'(i)}} & TC_TABLE[9*(TC_ENTRIES-1-i) +: 9]);
    end
    return value;
  endfunction

  // (qp_p + qp_q + 1) >> 1
  function automatic logic [6:0] average_qp(input logic [6:0] qp_p, input logic [6:0] qp_q);
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    sum = {qp_p[6], qp_p} + {qp_q[6], qp_q} + 8'd1;
    return sum[7:1];
  endfunction

  // Clip3(0, 63, qp + 2 * offset)
  function automatic logic [5:0] beta_index(input logic [6:0] qp, input logic [4:0] offset);
    logic [7:0] sum;
    sum = {qp[6], qp} + {{2{offset[4]}}, offset, 1'b0};
    if (sum[7]) begin
      return 6'd0;
    end else if (sum[6]) begin
      return 6'd63;
    end
    return sum[5:0];
  endfunction

  // qp + 2 * (bS - 1) + 2 * offset for bS of 1 or 2, clipped by tc_index
  function automatic logic [7:0] tc_sum(input logic [6:0] qp, input logic [4:0] offset, input logic strong_edge);
    return {qp[6], qp} + {{2{offset[4]}}, offset, 1'b0} + {6'd0, strong_edge, 1'b0};
  endfunction

  // Clip3(0, 65, sum)
  function automatic logic [6:0] tc_index(input logic [7:0] sum);
    if (sum[7]) begin
      return 7'd0;
    end else if (sum[6:0] > 7'd65) begin
      return 7'd65;
    end
    return sum[6:0];
  endfunction

endpackage
