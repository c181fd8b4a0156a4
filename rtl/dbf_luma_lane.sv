// ---------------------------------------------------------------------------
// dbf_luma_lane.sv : luma edge decisions and filters
// ---------------------------------------------------------------------------

module dbf_luma_lane #(
  parameter int TAG_WIDTH = 16,
  parameter bit KEEP_OUTER = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [159:0]         in_line,
  input  logic [159:0]         in_first,
  input  logic [159:0]         in_last,
  input  logic                 in_enable,
  input  logic [2:0]           in_len_p,
  input  logic [2:0]           in_len_q,
  input  logic [8:0]           in_beta,
  input  logic [8:0]           in_tc,
  input  logic                 in_no_p,
  input  logic                 in_no_q,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [159:0]         out_line,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LATENCY = 6;

  // Sample i of a line, p7 at 0 and q7 at 15
  typedef logic [15:0][9:0] line_t;

  // One side's samples, p0 (or q0) at 0
  typedef logic [7:0][9:0] side_t;

  // Signed decision terms of one line, before the magnitude is taken
  typedef struct packed {
    logic [11:0] dp;
    logic [11:0] dq;
    logic [11:0] dp_outer;
    logic [11:0] dq_outer;
    logic [10:0] sp;
    logic [10:0] sq;
    logic [11:0] sp_outer;
    logic [11:0] sq_outer;
    logic [10:0] sp_end;
    logic [10:0] sq_end;
    logic [10:0] step;
  } raw_t;

  // Activity and flatness sums of one line
  typedef struct packed {
    logic [11:0] dp_long;
    logic [11:0] dq_long;
    logic [10:0] sp_long;
    logic [10:0] sq_long;
    logic [11:0] activity;
    logic [10:0] flatness;
    logic        step_pass;
  } sums_t;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic side_t p_side(input line_t line);
    side_t side;
    for (int k = 0; k < 8; k++) begin
      side[k] = line[7 - k];
    end
    return side;
  endfunction

  function automatic side_t q_side(input line_t line);
    side_t side;
    for (int k = 0; k < 8; k++) begin
      side[k] = line[8 + k];
    end
    return side;
  endfunction

  // |value| of two's complement decision terms
  function automatic logic [10:0] magnitude12(input logic [11:0] value);
    return (value[10:0] ^ {11{value[11]}}) + {10'd0, value[11]};
  endfunction

  function automatic logic [9:0] magnitude11(input logic [10:0] value);
    return (value[9:0] ^ {10{value[10]}}) + {9'd0, value[10]};
  endfunction

  // Decision terms of one line
  function automatic raw_t measure(input line_t line, input logic seven_p, input logic seven_q);
    side_t p;
    side_t q;
    raw_t  result;
    p                 = p_side(line);
    q                 = q_side(line);
    result.dp         = {2'd0, p[2]} + {2'd0, p[0]} - {1'b0, p[1], 1'b0};
    result.dq         = {2'd0, q[2]} + {2'd0, q[0]} - {1'b0, q[1], 1'b0};
    result.dp_outer   = {2'd0, p[5]} + {2'd0, p[3]} - {1'b0, p[4], 1'b0};
    result.dq_outer   = {2'd0, q[5]} + {2'd0, q[3]} - {1'b0, q[4], 1'b0};
    result.sp         = {1'b0, p[3]} - {1'b0, p[0]};
    result.sq         = {1'b0, q[3]} - {1'b0, q[0]};
    result.sp_outer   = seven_p ? ({2'd0, p[4]} + {2'd0, p[7]} - {2'd0, p[5]} - {2'd0, p[6]}) : 12'd0;
    result.sq_outer   = seven_q ? ({2'd0, q[4]} + {2'd0, q[7]} - {2'd0, q[5]} - {2'd0, q[6]}) : 12'd0;
    result.sp_end     = {1'b0, p[3]} - {1'b0, seven_p ? p[7] : p[5]};
    result.sq_end     = {1'b0, q[3]} - {1'b0, seven_q ? q[7] : q[5]};
    result.step       = {1'b0, p[0]} - {1'b0, q[0]};
    return result;
  endfunction

  // Rounded means of the long filter decision and the first sums of one
  // line; a side that is not large keeps its short terms
  function automatic sums_t line_sums(input raw_t raw, input logic large_p, input logic large_q,
                                      input logic [10:0] step_limit);
    sums_t       result;
    logic [10:0] dp;
    logic [10:0] dq;
    logic [9:0]  sp;
    logic [9:0]  sq;
    logic [11:0] dp_mean;
    logic [11:0] dq_mean;
    logic [11:0] sp_mean;
    logic [11:0] sq_mean;
    dp               = magnitude12(raw.dp);
    dq               = magnitude12(raw.dq);
    sp               = magnitude11(raw.sp);
    sq               = magnitude11(raw.sq);
    dp_mean          = {1'b0, dp} + {1'b0, magnitude12(raw.dp_outer)} + 12'd1;
    dq_mean          = {1'b0, dq} + {1'b0, magnitude12(raw.dq_outer)} + 12'd1;
    sp_mean          = {2'd0, sp} + {1'b0, magnitude12(raw.sp_outer)} + {2'd0, magnitude11(raw.sp_end)}
                     + 12'd1;
    sq_mean          = {2'd0, sq} + {1'b0, magnitude12(raw.sq_outer)} + {2'd0, magnitude11(raw.sq_end)}
                     + 12'd1;
    result.dp_long   = large_p ? {1'b0, dp_mean[11:1]} : {1'b0, dp};
    result.dq_long   = large_q ? {1'b0, dq_mean[11:1]} : {1'b0, dq};
    result.sp_long   = large_p ? sp_mean[11:1] : {1'b0, sp};
    result.sq_long   = large_q ? sq_mean[11:1] : {1'b0, sq};
    result.activity  = {1'b0, dp} + {1'b0, dq};
    result.flatness  = {1'b0, sp} + {1'b0, sq};
    result.step_pass = magnitude11(raw.step) < step_limit[9:0] || step_limit[10];
    return result;
  endfunction

  // Full-adder compression of three rows into two
  function automatic logic [1:0][13:0] compress(input logic [13:0] a, input logic [13:0] b,
                                                input logic [13:0] c);
    logic [1:0][13:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = {((a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0])), 1'b0};
    return rows;
  endfunction

  // Weights in sixteenths of one side's p0..p6 in refMiddle, by the lengths
  // of this side and the other side (codes 1, 2, 3 for lengths 3, 5, 7)
  function automatic logic [6:0][1:0] middle_weights(input logic [1:0] own, input logic [1:0] other);
    logic [6:0][1:0] weights;
    case ({own, other})
      4'b11_11: weights = {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2};
      4'b11_10: weights = {2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2};
      4'b11_01: weights = {2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2};
      4'b10_11: weights = {2'd0, 2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd2};
      4'b10_10: weights = {2'd0, 2'd0, 2'd1, 2'd1, 2'd2, 2'd2, 2'd2};
      4'b10_01: weights = {2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd2, 2'd2};
      4'b01_11: weights = {2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd3, 2'd3};
      4'b01_10: weights = {2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd2, 2'd2};
      default:  weights = '0;
    endcase
    return weights;
  endfunction

  // Long filter result minus the source sample, for one side. Each
  // coefficient of ITU-T H.266, section 8.8.3.6, is formed as A + B or
  // A - B from the difference refMiddle - refSide and its multiples by 3
  // and 5. The sum (refSide - source) * 64 + 32 + difference * coefficient
  // is exact modulo 2^17, and bits 16 to 6 hold the signed change.
  function automatic logic [6:0][10:0] long_changes(input logic [1:0] code, input logic [9:0] outer,
                                                    input side_t source, input logic [16:0] single,
                                                    input logic [16:0] triple,
                                                    input logic [16:0] quintuple);
    logic [6:0][16:0] term_a;
    logic [6:0][16:0] term_b;
    logic [6:0]       negate;
    logic [16:0]      sum;
    logic [6:0][10:0] changes;

    // Position 0: 53, 58, 59
    term_a[0] = (code == 2'd1) ? (triple << 4) : (single << 6);
    term_b[0] = (code == 2'd2) ? (triple << 1) : quintuple;
    negate[0] = (code != 2'd1);

    // Position 1: 32, 45, 50
    term_a[1] = (code == 2'd1) ? (single << 5) : (code == 2'd2) ? (quintuple << 3) : (triple << 4);
    term_b[1] = (code == 2'd1) ? 17'd0 : (code == 2'd2) ? quintuple : (single << 1);
    negate[1] = 1'b0;

    // Position 2: 11, 32, 41
    term_a[2] = (code == 2'd1) ? (single << 3) : (code == 2'd2) ? (single << 5) : (quintuple << 3);
    term_b[2] = (code == 2'd1) ? triple : (code == 2'd2) ? 17'd0 : single;
    negate[2] = 1'b0;

    // Position 3: 19, 32
    term_a[3] = (code == 2'd2) ? (single << 4) : (single << 5);
    term_b[3] = (code == 2'd2) ? triple : 17'd0;
    negate[3] = 1'b0;

    // Position 4: 6, 23
    term_a[4] = (code == 2'd2) ? (triple << 1) : (triple << 3);
    term_b[4] = (code == 2'd2) ? 17'd0 : single;
    negate[4] = (code != 2'd2);

    // Position 5: 14
    term_a[5] = triple << 2;
    term_b[5] = single << 1;
    negate[5] = 1'b0;

    // Position 6: 5
    term_a[6] = quintuple;
    term_b[6] = 17'd0;
    negate[6] = 1'b0;

    // The subtraction is an inverted operand plus one
    for (int k = 0; k < 7; k++) begin
      sum        = {1'b0, outer, 5'b10000, negate[k]} - {1'b0, source[k], 6'd0} + term_a[k]
                 + (negate[k] ? ~term_b[k] : term_b[k]);
      changes[k] = sum[16:6];
    end
    return changes;
  endfunction

  // Clip3(-bound, bound, change) added to the source sample. The sign of the
  // change picks the one bound that can be crossed, so a single comparison
  // and a single bounded sum are formed.
  function automatic logic [9:0] clip_change(input logic [9:0] source, input logic [10:0] change,
                                             input logic [10:0] bound);
    logic        negative;
    logic [12:0] margin;
    logic [9:0]  bounded;
    logic [9:0]  plain;
    negative = change[10];
    margin   = {2'd0, bound} + {2'b11, change ^ {11{~negative}}} + {12'd0, ~negative};
    bounded  = source + (bound[9:0] ^ {10{negative}}) + {9'd0, negative};
    plain    = source + change[9:0];
    return margin[12] ? bounded : plain;
  endfunction

  // Clip1 of a signed sum to 0..1023
  function automatic logic [9:0] clip_sample(input logic signed [12:0] value);
    logic [9:0] result;
    result = value[9:0];
    if (value < 0) begin
      result = 10'd0;
    end
    else if (value > 13'sd1023) begin
      result = 10'd1023;
    end
    return result;
  endfunction

  // ==========================================================================
  // Stage 0: input registers
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    line_t                first;
    line_t                last;
    logic                 enable;
    logic [2:0]           len_p;
    logic [2:0]           len_q;
    logic [8:0]           beta;
    logic [8:0]           tc;
    logic                 no_p;
    logic                 no_q;
  } stage0_t;

  stage0_t s0;

  // Only the valid bits are reset, because every use of the other fields
  // is qualified by valid
  always_ff @(posedge clk) begin
    s0.valid  <= in_valid;
    s0.tag    <= in_tag;
    s0.line   <= in_line;
    s0.first  <= in_first;
    s0.last   <= in_last;
    s0.enable <= in_enable;
    s0.len_p  <= in_len_p;
    s0.len_q  <= in_len_q;
    s0.beta   <= in_beta;
    s0.tc     <= in_tc;
    s0.no_p   <= in_no_p;
    s0.no_q   <= in_no_q;
    if (!rst_n) begin
      s0.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 1: decision terms, refMiddle rows, weak filter delta
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    logic                 enable;
    logic [2:0]           len_p;
    logic [2:0]           len_q;
    logic                 no_p;
    logic                 no_q;
    logic [8:0]           beta;
    logic [8:0]           tc;
    raw_t                 first;
    raw_t                 last;
    logic [6:0]           side_limit;
    logic [10:0]          step_limit;
    logic [12:3]          weak_limit;
    logic [2:0][13:1]     middle_rows;
    logic [9:0]           outer_p;
    logic [9:0]           outer_q;
    logic [11:0]          delta;
    logic [11:0]          half_p;
    logic [11:0]          half_q;
  } stage1_t;

  stage1_t s1;
  stage1_t s1_next;

  always_comb begin
    side_t             p;
    side_t             q;
    logic              large_p;
    logic              large_q;
    logic [1:0]        code_p;
    logic [1:0]        code_q;
    logic [6:0][1:0]   weight_p;
    logic [6:0][1:0]   weight_q;
    logic [1:0]        weight_of_p;
    logic [1:0]        weight_of_q;
    logic [27:0][13:0] terms;
    logic [18:0][13:0] level_1;
    logic [12:0][13:0] level_2;
    logic [8:0][13:0]  level_3;
    logic [5:0][13:0]  level_4;
    logic [3:0][13:0]  level_5;
    logic [1:0][13:0]  pair;
    logic [9:0]        inner_p;
    logic [9:0]        end_p;
    logic [9:0]        inner_q;
    logic [9:0]        end_q;
    logic [10:0]       outer_sum_p;
    logic [10:0]       outer_sum_q;
    logic [15:0]       delta_sum;
    logic [12:0]       half_sum_p;
    logic [12:0]       half_sum_q;
    logic [9:0]        side_sum;
    logic [11:0]       step_sum;
    logic [12:0]       weak_sum;

    p = p_side(s0.line);
    q = q_side(s0.line);

    // Pass-through
    s1_next.valid  = s0.valid;
    s1_next.tag    = s0.tag;
    s1_next.line   = s0.line;
    s1_next.enable = s0.enable;
    s1_next.len_p  = s0.len_p;
    s1_next.len_q  = s0.len_q;
    s1_next.no_p   = s0.no_p;
    s1_next.no_q   = s0.no_q;
    s1_next.beta   = s0.beta;
    s1_next.tc     = s0.tc;

    // Decision terms of lines 0 and 3
    s1_next.first = measure(s0.first, s0.len_p == 3'd7, s0.len_q == 3'd7);
    s1_next.last  = measure(s0.last, s0.len_p == 3'd7, s0.len_q == 3'd7);

    // Thresholds. The flatness limit (3 beta) >> 5 is side_limit >> 1, and
    // bits 2 to 0 of 10 tC are tC[1:0] and zero.
    side_sum             = {1'b0, s0.beta} + {2'd0, s0.beta[8:1]};
    step_sum             = {1'b0, s0.tc, 2'd0} + {3'd0, s0.tc} + 12'd1;
    weak_sum             = {s0.tc, 3'd0} + {3'd0, s0.tc, 1'b0};
    s1_next.side_limit   = side_sum[9:3];
    s1_next.step_limit   = step_sum[11:1];
    s1_next.weak_limit   = weak_sum[12:3];

    // Long filter lengths: a side that is not large takes length 3
    large_p = s0.len_p > 3'd3;
    large_q = s0.len_q > 3'd3;
    code_p  = large_p ? s0.len_p[2:1] : 2'd1;
    code_q  = large_q ? s0.len_q[2:1] : 2'd1;

    // Weighted sum of refMiddle as three carry-save rows
    weight_p = middle_weights(code_p, code_q);
    weight_q = middle_weights(code_q, code_p);
    for (int k = 0; k < 7; k++) begin
      weight_of_p      = weight_p[k];
      weight_of_q      = weight_q[k];
      terms[4 * k]     = weight_of_p[1] ? {3'd0, p[k], 1'b0} : 14'd0;
      terms[4 * k + 1] = weight_of_p[0] ? {4'd0, p[k]} : 14'd0;
      terms[4 * k + 2] = weight_of_q[1] ? {3'd0, q[k], 1'b0} : 14'd0;
      terms[4 * k + 3] = weight_of_q[0] ? {4'd0, q[k]} : 14'd0;
    end
    for (int g = 0; g < 9; g++) begin
      pair                = compress(terms[3 * g], terms[3 * g + 1], terms[3 * g + 2]);
      level_1[2 * g]      = pair[0];
      level_1[2 * g + 1]  = pair[1];
    end
    level_1[18] = terms[27];
    for (int g = 0; g < 6; g++) begin
      pair                = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
      level_2[2 * g]      = pair[0];
      level_2[2 * g + 1]  = pair[1];
    end
    level_2[12] = level_1[18];
    for (int g = 0; g < 4; g++) begin
      pair                = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
      level_3[2 * g]      = pair[0];
      level_3[2 * g + 1]  = pair[1];
    end
    level_3[8] = level_2[12];
    for (int g = 0; g < 3; g++) begin
      pair                = compress(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
      level_4[2 * g]      = pair[0];
      level_4[2 * g + 1]  = pair[1];
    end
    for (int g = 0; g < 2; g++) begin
      pair                = compress(level_4[3 * g], level_4[3 * g + 1], level_4[3 * g + 2]);
      level_5[2 * g]      = pair[0];
      level_5[2 * g + 1]  = pair[1];
    end
    // Only the first row can have bit 0 set, so bit 0 never carries into
    // the bits used and is not held
    pair                   = compress(level_5[0], level_5[1], level_5[2]);
    s1_next.middle_rows[0] = pair[0][13:1];
    s1_next.middle_rows[1] = pair[1][13:1];
    s1_next.middle_rows[2] = level_5[3][13:1];

    // refP and refQ
    inner_p         = (code_p == 2'd3) ? p[6] : (code_p == 2'd2) ? p[4] : p[2];
    end_p           = (code_p == 2'd3) ? p[7] : (code_p == 2'd2) ? p[5] : p[3];
    inner_q         = (code_q == 2'd3) ? q[6] : (code_q == 2'd2) ? q[4] : q[2];
    end_q           = (code_q == 2'd3) ? q[7] : (code_q == 2'd2) ? q[5] : q[3];
    outer_sum_p     = {1'b0, inner_p} + {1'b0, end_p} + 11'd1;
    outer_sum_q     = {1'b0, inner_q} + {1'b0, end_q} + 11'd1;
    s1_next.outer_p = outer_sum_p[10:1];
    s1_next.outer_q = outer_sum_q[10:1];

    // Weak filter: (9 (q0 - p0) - 3 (q1 - p1) + 8) >> 4, and the p1 and q1
    // terms ((p2 + p0 + 1) >> 1) - p1, folded into one shift
    delta_sum      = {2'd0, q[0], 3'd0} + {6'd0, q[0]} + {5'd0, p[1], 1'b0} + {6'd0, p[1]} + 16'd8
                   - {2'd0, p[0], 3'd0} - {6'd0, p[0]} - {5'd0, q[1], 1'b0} - {6'd0, q[1]};
    half_sum_p     = {3'd0, p[2]} + {3'd0, p[0]} + 13'd1 - {2'd0, p[1], 1'b0};
    half_sum_q     = {3'd0, q[2]} + {3'd0, q[0]} + 13'd1 - {2'd0, q[1], 1'b0};
    s1_next.delta  = delta_sum[15:4];
    s1_next.half_p = half_sum_p[12:1];
    s1_next.half_q = half_sum_q[12:1];
  end

  always_ff @(posedge clk) begin
    s1 <= s1_next;
    if (!rst_n) begin
      s1.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 2: decision sums, refMiddle - refP and - refQ, weak delta clip
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    logic                 enable;
    logic [2:0]           len_p;
    logic [2:0]           len_q;
    logic                 no_p;
    logic                 no_q;
    logic [8:0]           beta;
    logic [8:0]           tc;
    logic [6:0]           side_limit;
    sums_t                first;
    sums_t                last;
    logic [11:0]          dp_total;
    logic [11:0]          dq_total;
    logic [9:0]           outer_p;
    logic [9:0]           outer_q;
    logic [10:0]          difference_p;
    logic [10:0]          difference_q;
    logic                 weak_pass;
    logic [9:0]           weak_delta;
    logic [11:0]          half_p;
    logic [11:0]          half_q;
  } stage2_t;

  stage2_t s2;
  stage2_t s2_next;

  always_comb begin
    logic               large_p;
    logic               large_q;
    logic [13:0]        middle;
    logic signed [13:0] delta;
    logic signed [13:0] weak_limit;
    logic signed [11:0] tc_signed;
    logic signed [11:0] clipped;

    // Pass-through
    s2_next.valid      = s1.valid;
    s2_next.tag        = s1.tag;
    s2_next.line       = s1.line;
    s2_next.enable     = s1.enable;
    s2_next.len_p      = s1.len_p;
    s2_next.len_q      = s1.len_q;
    s2_next.no_p       = s1.no_p;
    s2_next.no_q       = s1.no_q;
    s2_next.beta       = s1.beta;
    s2_next.tc         = s1.tc;
    s2_next.side_limit = s1.side_limit;
    s2_next.outer_p    = s1.outer_p;
    s2_next.outer_q    = s1.outer_q;
    s2_next.half_p     = s1.half_p;
    s2_next.half_q     = s1.half_q;

    // Decision sums
    large_p          = s1.len_p > 3'd3;
    large_q          = s1.len_q > 3'd3;
    s2_next.first    = line_sums(s1.first, large_p, large_q, s1.step_limit);
    s2_next.last     = line_sums(s1.last, large_p, large_q, s1.step_limit);
    s2_next.dp_total = {1'b0, magnitude12(s1.first.dp)} + {1'b0, magnitude12(s1.last.dp)};
    s2_next.dq_total = {1'b0, magnitude12(s1.first.dq)} + {1'b0, magnitude12(s1.last.dq)};

    // refMiddle - refP and refMiddle - refQ
    middle               = {s1.middle_rows[0], 1'b0} + {s1.middle_rows[1], 1'b0} + {s1.middle_rows[2], 1'b0} + 14'd8;
    s2_next.difference_p = {1'b0, middle[13:4]} - {1'b0, s1.outer_p};
    s2_next.difference_q = {1'b0, middle[13:4]} - {1'b0, s1.outer_q};

    // Weak filter: threshold 10 tC and clipping of delta to tC
    delta              = {{2{s1.delta[11]}}, s1.delta};
    weak_limit         = signed'({1'b0, s1.weak_limit, s1.tc[1:0], 1'b0});
    tc_signed          = signed'({3'd0, s1.tc});
    s2_next.weak_pass  = (delta < weak_limit) && (delta > -weak_limit);
    clipped            = s1.delta;
    if (signed'(s1.delta) > tc_signed) begin
      clipped = tc_signed;
    end
    else if (signed'(s1.delta) < -tc_signed) begin
      clipped = -tc_signed;
    end
    s2_next.weak_delta = clipped[9:0];
  end

  always_ff @(posedge clk) begin
    s2 <= s2_next;
    if (!rst_n) begin
      s2.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 3: decision comparisons, multiples of the differences, weak values
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    logic                 enable;
    logic [2:0]           len_p;
    logic [2:0]           len_q;
    logic                 no_p;
    logic                 no_q;
    logic [8:0]           tc;
    logic                 long_total;
    logic                 long_first;
    logic                 long_last;
    logic                 short_total;
    logic                 short_first;
    logic                 short_last;
    logic                 side_p;
    logic                 side_q;
    logic [9:0]           outer_p;
    logic [9:0]           outer_q;
    logic [10:0]          single_p;
    logic [11:1]          triple_p;
    logic [12:2]          quintuple_p;
    logic [10:0]          single_q;
    logic [11:1]          triple_q;
    logic [12:2]          quintuple_q;
    logic                 weak_pass;
    logic [9:0]           weak_p0;
    logic [9:0]           weak_q0;
    logic [10:0]          weak_half_p;
    logic [10:0]          weak_half_q;
  } stage3_t;

  stage3_t s3;
  stage3_t s3_next;

  always_comb begin
    side_t       p;
    side_t       q;
    logic [13:0] long_margin;
    logic [13:0] long_first_margin;
    logic [13:0] long_last_margin;
    logic [12:0] flat_first_margin;
    logic [12:0] flat_last_margin;
    logic [13:0] short_margin;
    logic [13:0] short_first_margin;
    logic [13:0] short_last_margin;
    logic [11:0] flat_short_first;
    logic [11:0] flat_short_last;
    logic [12:0] side_p_margin;
    logic [12:0] side_q_margin;
    logic [12:0] weak_delta;
    logic [12:0] half_p;
    logic [12:0] half_q;
    logic [12:0] triple_p;
    logic [13:0] quintuple_p;
    logic [12:0] triple_q;
    logic [13:0] quintuple_q;

    p = p_side(s2.line);
    q = q_side(s2.line);

    // Pass-through
    s3_next.valid     = s2.valid;
    s3_next.tag       = s2.tag;
    s3_next.line      = s2.line;
    s3_next.enable    = s2.enable;
    s3_next.len_p     = s2.len_p;
    s3_next.len_q     = s2.len_q;
    s3_next.no_p      = s2.no_p;
    s3_next.no_q      = s2.no_q;
    s3_next.tc        = s2.tc;
    s3_next.outer_p   = s2.outer_p;
    s3_next.outer_q   = s2.outer_q;
    s3_next.weak_pass = s2.weak_pass;

    // Long filter decision, each comparison as the sign of one sum
    long_margin          = {5'd0, s2.beta} - {2'd0, s2.first.dp_long} - {2'd0, s2.first.dq_long}
                         - {2'd0, s2.last.dp_long} - {2'd0, s2.last.dq_long} - 14'd1;
    long_first_margin    = {9'd0, s2.beta[8:4]} - {1'b0, s2.first.dp_long, 1'b0}
                         - {1'b0, s2.first.dq_long, 1'b0} - 14'd1;
    long_last_margin     = {9'd0, s2.beta[8:4]} - {1'b0, s2.last.dp_long, 1'b0}
                         - {1'b0, s2.last.dq_long, 1'b0} - 14'd1;
    flat_first_margin    = {7'd0, s2.side_limit[6:1]} - {2'd0, s2.first.sp_long} - {2'd0, s2.first.sq_long}
                         - 13'd1;
    flat_last_margin     = {7'd0, s2.side_limit[6:1]} - {2'd0, s2.last.sp_long} - {2'd0, s2.last.sq_long}
                         - 13'd1;
    s3_next.long_total   = !long_margin[13];
    s3_next.long_first   = !long_first_margin[13] && !flat_first_margin[12] && s2.first.step_pass;
    s3_next.long_last    = !long_last_margin[13] && !flat_last_margin[12] && s2.last.step_pass;

    // Short filter decision
    short_margin         = {5'd0, s2.beta} - {2'd0, s2.first.activity} - {2'd0, s2.last.activity}
                         - 14'd1;
    short_first_margin   = {7'd0, s2.beta[8:2]} - {1'b0, s2.first.activity, 1'b0} - 14'd1;
    short_last_margin    = {7'd0, s2.beta[8:2]} - {1'b0, s2.last.activity, 1'b0} - 14'd1;
    flat_short_first     = {6'd0, s2.beta[8:3]} - {1'b0, s2.first.flatness} - 12'd1;
    flat_short_last      = {6'd0, s2.beta[8:3]} - {1'b0, s2.last.flatness} - 12'd1;
    side_p_margin        = {6'd0, s2.side_limit} - {1'b0, s2.dp_total} - 13'd1;
    side_q_margin        = {6'd0, s2.side_limit} - {1'b0, s2.dq_total} - 13'd1;
    s3_next.short_total  = !short_margin[13];
    s3_next.short_first  = !short_first_margin[13] && !flat_short_first[11] && s2.first.step_pass;
    s3_next.short_last   = !short_last_margin[13] && !flat_short_last[11] && s2.last.step_pass;
    s3_next.side_p       = !side_p_margin[12];
    s3_next.side_q       = !side_q_margin[12];

    // Differences times 1, 3 and 5. The multiples keep only the bits that
    // differ from the difference itself: its sign and its low bits.
    triple_p            = {{2{s2.difference_p[10]}}, s2.difference_p}
                        + {s2.difference_p[10], s2.difference_p, 1'b0};
    quintuple_p         = {{3{s2.difference_p[10]}}, s2.difference_p}
                        + {s2.difference_p[10], s2.difference_p, 2'd0};
    triple_q            = {{2{s2.difference_q[10]}}, s2.difference_q}
                        + {s2.difference_q[10], s2.difference_q, 1'b0};
    quintuple_q         = {{3{s2.difference_q[10]}}, s2.difference_q}
                        + {s2.difference_q[10], s2.difference_q, 2'd0};
    s3_next.single_p    = s2.difference_p;
    s3_next.triple_p    = triple_p[11:1];
    s3_next.quintuple_p = quintuple_p[12:2];
    s3_next.single_q    = s2.difference_q;
    s3_next.triple_q    = triple_q[11:1];
    s3_next.quintuple_q = quintuple_q[12:2];

    // Weak filter: p0, q0 and the p1, q1 offsets before their clipping
    weak_delta          = {{3{s2.weak_delta[9]}}, s2.weak_delta};
    half_p              = {s2.half_p[11], s2.half_p} + weak_delta;
    half_q              = {s2.half_q[11], s2.half_q} - weak_delta;
    s3_next.weak_p0     = clip_sample(signed'({3'd0, p[0]} + weak_delta));
    s3_next.weak_q0     = clip_sample(signed'({3'd0, q[0]} - weak_delta));
    s3_next.weak_half_p = half_p[11:1];
    s3_next.weak_half_q = half_q[11:1];
  end

  always_ff @(posedge clk) begin
    s3 <= s3_next;
    if (!rst_n) begin
      s3.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 4: filter choice, changes of the chosen filter, weak offsets
  // ==========================================================================

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    line_t                line;
    logic                 long_filter;
    logic                 strong_filter;
    logic                 weak_filter;
    logic                 weak_p1;
    logic                 weak_q1;
    logic                 keep_p;
    logic                 keep_q;
    logic [1:0]           code_p;
    logic [1:0]           code_q;
    logic [6:0][10:0]     change_p;
    logic [6:0][10:0]     change_q;
    logic [9:0]           weak_p0;
    logic [9:0]           weak_q0;
    logic [9:0]           weak_offset_p;
    logic [9:0]           weak_offset_q;
    logic [8:0]           tc;
    logic [10:1]          tc_triple;
    logic [11:2]          tc_quintuple;
  } stage4_t;

  stage4_t s4;
  stage4_t s4_next;

  always_comb begin
    side_t              p;
    side_t              q;
    logic               large_p;
    logic               large_q;
    logic               short_sides;
    logic               strong_sides;
    logic               long_filter;
    logic               filtered;
    logic               strong_filter;
    logic [13:0]        strong_p0;
    logic [12:0]        strong_p1;
    logic [13:0]        strong_p2;
    logic [13:0]        strong_q0;
    logic [12:0]        strong_q1;
    logic [13:0]        strong_q2;
    logic signed [11:0] half_tc;
    logic signed [11:0] offset_p;
    logic signed [11:0] offset_q;
    logic [10:0]        tc_triple;
    logic [11:0]        tc_quintuple;

    p = p_side(s3.line);
    q = q_side(s3.line);

    s4_next.valid  = s3.valid;
    s4_next.tag    = s3.tag;
    s4_next.line   = s3.line;
    s4_next.keep_p = s3.no_p || !s3.enable;
    s4_next.keep_q = s3.no_q || !s3.enable;

    // Filter choice
    large_p                = s3.len_p > 3'd3;
    large_q                = s3.len_q > 3'd3;
    short_sides            = (s3.len_p > 3'd1) && (s3.len_q > 3'd1);
    strong_sides           = (s3.len_p > 3'd2) && (s3.len_q > 3'd2);
    long_filter            = (large_p || large_q) && s3.long_total && s3.long_first && s3.long_last;
    filtered               = !long_filter && s3.short_total;
    strong_filter          = filtered && strong_sides && s3.short_first && s3.short_last;
    s4_next.long_filter    = s3.enable && long_filter;
    s4_next.strong_filter  = s3.enable && strong_filter;
    s4_next.weak_filter    = s3.enable && filtered && !strong_filter && s3.weak_pass;
    s4_next.weak_p1        = short_sides && s3.side_p;
    s4_next.weak_q1        = short_sides && s3.side_q;

    // Long filter changes
    s4_next.code_p   = large_p ? s3.len_p[2:1] : 2'd1;
    s4_next.code_q   = large_q ? s3.len_q[2:1] : 2'd1;
    s4_next.change_p = long_changes(s4_next.code_p, s3.outer_p, p,
                                    {{6{s3.single_p[10]}}, s3.single_p},
                                    {{5{s3.single_p[10]}}, s3.triple_p, s3.single_p[0]},
                                    {{4{s3.single_p[10]}}, s3.quintuple_p, s3.single_p[1:0]});
    s4_next.change_q = long_changes(s4_next.code_q, s3.outer_q, q,
                                    {{6{s3.single_q[10]}}, s3.single_q},
                                    {{5{s3.single_q[10]}}, s3.triple_q, s3.single_q[0]},
                                    {{4{s3.single_q[10]}}, s3.quintuple_q, s3.single_q[1:0]});

    // Short strong filter changes replace the long ones at positions 0 to 2.
    // Each sum is less 8 (or 4) times the source sample.
    strong_p0 = {4'd0, p[2]} + {3'd0, p[1], 1'b0} + {3'd0, q[0], 1'b0} + {4'd0, q[1]} + 14'd4
              + {3'd0, p[0], 1'b0} - {1'b0, p[0], 3'd0};
    strong_p1 = {3'd0, p[2]} + {3'd0, p[0]} + {3'd0, q[0]} + 13'd2 + {3'd0, p[1]} - {1'b0, p[1], 2'd0};
    strong_p2 = {3'd0, p[3], 1'b0} + {4'd0, p[1]} + {4'd0, p[0]} + {4'd0, q[0]} + 14'd4
              + {3'd0, p[2], 1'b0} + {4'd0, p[2]} - {1'b0, p[2], 3'd0};
    strong_q0 = {4'd0, q[2]} + {3'd0, q[1], 1'b0} + {3'd0, p[0], 1'b0} + {4'd0, p[1]} + 14'd4
              + {3'd0, q[0], 1'b0} - {1'b0, q[0], 3'd0};
    strong_q1 = {3'd0, q[2]} + {3'd0, q[0]} + {3'd0, p[0]} + 13'd2 + {3'd0, q[1]} - {1'b0, q[1], 2'd0};
    strong_q2 = {3'd0, q[3], 1'b0} + {4'd0, q[1]} + {4'd0, q[0]} + {4'd0, p[0]} + 14'd4
              + {3'd0, q[2], 1'b0} + {4'd0, q[2]} - {1'b0, q[2], 3'd0};
    if (!long_filter) begin
      s4_next.change_p[0] = strong_p0[13:3];
      s4_next.change_p[1] = strong_p1[12:2];
      s4_next.change_p[2] = strong_p2[13:3];
      s4_next.change_q[0] = strong_q0[13:3];
      s4_next.change_q[1] = strong_q1[12:2];
      s4_next.change_q[2] = strong_q2[13:3];
    end

    // Weak filter: p1 and q1 offsets clipped to tC >> 1
    half_tc  = signed'({4'd0, s3.tc[8:1]});
    offset_p = signed'({s3.weak_half_p[10], s3.weak_half_p});
    offset_q = signed'({s3.weak_half_q[10], s3.weak_half_q});
    if (offset_p > half_tc) begin
      offset_p = half_tc;
    end
    else if (offset_p < -half_tc) begin
      offset_p = -half_tc;
    end
    if (offset_q > half_tc) begin
      offset_q = half_tc;
    end
    else if (offset_q < -half_tc) begin
      offset_q = -half_tc;
    end
    s4_next.weak_p0       = s3.weak_p0;
    s4_next.weak_q0       = s3.weak_q0;
    s4_next.weak_offset_p = offset_p[9:0];
    s4_next.weak_offset_q = offset_q[9:0];

    // Multiples of tC for the clipping bounds, without the low bits that
    // are those of tC
    tc_triple            = {2'd0, s3.tc} + {1'b0, s3.tc, 1'b0};
    tc_quintuple         = {3'd0, s3.tc} + {1'b0, s3.tc, 2'd0};
    s4_next.tc           = s3.tc;
    s4_next.tc_triple    = tc_triple[10:1];
    s4_next.tc_quintuple = tc_quintuple[11:2];
  end

  always_ff @(posedge clk) begin
    s4 <= s4_next;
    if (!rst_n) begin
      s4.valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Stage 5: clipping and output
  // ==========================================================================

  line_t line_next;

  always_comb begin
    side_t            p;
    side_t            q;
    side_t            new_p;
    side_t            new_q;
    logic [6:0][10:0] change_p;
    logic [6:0][10:0] change_q;
    logic [6:0][10:0] bound_p;
    logic [6:0][10:0] bound_q;
    logic [6:0]       reach_p;
    logic [6:0]       reach_q;
    logic             wide_p;
    logic             wide_q;
    logic [10:0]      tc_6;
    logic [10:0]      tc_5;
    logic [9:0]       tc_4;
    logic [9:0]       tc_3;
    logic [8:0]       tc_2;
    logic [7:0]       tc_1;

    p     = p_side(s4.line);
    q     = q_side(s4.line);
    new_p = p;
    new_q = q;

    // Samples that the long filter changes on each side
    reach_p = (s4.code_p == 2'd3) ? 7'b111_1111 : (s4.code_p == 2'd2) ? 7'b001_1111 : 7'b000_0111;
    reach_q = (s4.code_q == 2'd3) ? 7'b111_1111 : (s4.code_q == 2'd2) ? 7'b001_1111 : 7'b000_0111;

    change_p = s4.change_p;
    change_q = s4.change_q;

    // Clipping bounds (tC * factor) >> 1 for factors 6 down to 1
    tc_6 = {s4.tc_triple, s4.tc[0]};
    tc_5 = {s4.tc_quintuple, s4.tc[1]};
    tc_4 = {s4.tc, 1'b0};
    tc_3 = s4.tc_triple;
    tc_2 = s4.tc;
    tc_1 = s4.tc[8:1];

    // Bounds. The short strong filter shares the clipping of positions 0
    // to 2 with the long filter and has its length-3 bounds.
    wide_p     = s4.long_filter && (s4.code_p != 2'd1);
    wide_q     = s4.long_filter && (s4.code_q != 2'd1);
    bound_p[0] = tc_6;
    bound_q[0] = tc_6;
    bound_p[1] = wide_p ? tc_5 : {1'b0, tc_4};
    bound_q[1] = wide_q ? tc_5 : {1'b0, tc_4};
    bound_p[2] = wide_p ? {1'b0, tc_4} : {2'd0, tc_2};
    bound_q[2] = wide_q ? {1'b0, tc_4} : {2'd0, tc_2};
    bound_p[3] = {1'b0, tc_3};
    bound_q[3] = {1'b0, tc_3};
    bound_p[4] = {2'd0, tc_2};
    bound_q[4] = {2'd0, tc_2};
    bound_p[5] = {3'd0, tc_1};
    bound_q[5] = {3'd0, tc_1};
    bound_p[6] = {3'd0, tc_1};
    bound_q[6] = {3'd0, tc_1};

    // Select
    for (int k = 0; k < 7; k++) begin
      if ((s4.long_filter && reach_p[k]) || (s4.strong_filter && k < 3)) begin
        new_p[k] = clip_change(p[k], change_p[k], bound_p[k]);
      end
      if ((s4.long_filter && reach_q[k]) || (s4.strong_filter && k < 3)) begin
        new_q[k] = clip_change(q[k], change_q[k], bound_q[k]);
      end
    end
    if (s4.weak_filter) begin
      new_p[0] = s4.weak_p0;
      new_q[0] = s4.weak_q0;
      if (s4.weak_p1) begin
        new_p[1] = clip_sample(signed'({3'd0, p[1]} + {{3{s4.weak_offset_p[9]}}, s4.weak_offset_p}));
      end
      if (s4.weak_q1) begin
        new_q[1] = clip_sample(signed'({3'd0, q[1]} + {{3{s4.weak_offset_q[9]}}, s4.weak_offset_q}));
      end
    end
    if (s4.keep_p) begin
      new_p = p;
    end
    if (s4.keep_q) begin
      new_q = q;
    end

    for (int k = 0; k < 8; k++) begin
      line_next[7 - k] = new_p[k];
      line_next[8 + k] = new_q[k];
    end

    // p7 and q7 never change. A pass that does not read them back clears
    // KEEP_OUTER, and they are not carried past stage 1.
    if (!KEEP_OUTER) begin
      line_next[0]  = '0;
      line_next[15] = '0;
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= s4.valid;
    out_tag   <= s4.tag;
    out_line  <= line_next;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
  end

endmodule
